import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
spare_cell = re.compile(r"-\s+spare_\d+_\w+\s")
spare_net = re.compile(r"-\s+spare_\d+_low\d+\s")
spare_connection = re.compile(r"\(\s*spare_\d+_\w+\s+\S+\s*\)\s*")
removed = {}


def strip(text, section, drop):
    start = text.index("\n%s " % section)
    end = text.index("\nEND %s" % section, start)
    head, body = text[start:end].split(";", 1)
    kept = []
    for statement in body.split(";"):
        if drop.match(statement.strip()):
            removed[section] = removed.get(section, 0) + 1
        else:
            kept.append(spare_connection.sub("", statement))

    # the last piece is the blank before END, not a statement
    count = len(kept) - 1
    head = re.sub(r"\d+\s*$", "%d " % count, head)
    return text[:start] + head + ";" + ";".join(kept) + text[end:]


text = strip(text, "COMPONENTS", spare_cell)
text = strip(text, "NETS", spare_net)
if not removed.get("COMPONENTS"):
    sys.exit("no spare_ component in %s" % source)
open(target, "w").write(text)
print("removed %d spare components and %d tie nets" % (removed["COMPONENTS"], removed.get("NETS", 0)))
