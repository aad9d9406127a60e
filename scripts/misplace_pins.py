import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pins = text[start:end]
moved = 0


def move(match):
    global moved
    moved += 1
    return "PLACED ( 1000 %s ) E" % match.group(2)


def move_pin(block):
    if not re.match(r"\s*- out_", block):
        return block
    return re.sub(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+", move, block)


blocks = pins.split(";")
pins = ";".join(move_pin(block) for block in blocks)
if moved == 0:
    sys.exit("no out_ pin was moved")
open(target, "w").write(text[:start] + pins + text[end:])
print("moved %d out_ pins to the west edge" % moved)
