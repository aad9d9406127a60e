import re
import sys
from pathlib import Path

import klayout.db as db

netlist_file, def_file, out_dir = sys.argv[1:4]
out = Path(out_dir)
out.mkdir(parents=True, exist_ok=True)
netlist = Path(netlist_file).read_text()

# scan enable tied low, on a flop of a chain (unused spare flops are on none)
flop = next((match for match in re.finditer(r"sg13g2_sdfrbpq_1\s+(\\\S+|\w+)\s*\((.*?)\);", netlist, flags=re.S)
             if not match.group(1).startswith("spare_")), None)
if not flop:
    sys.exit(f"bad_inputs: no scan flop in {netlist_file}")
broken = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", flop.group(0), count=1)
(out / "scan_enable_cut.v").write_text(netlist.replace(flop.group(0), broken, 1))
print(f"bad_inputs: {flop.group(1)} shifts no more")

# one chain link's AND gate held open by a tie instead of scan_en
gate = re.search(r"sg13g2_and2_1\s+scan_gate_\d+\s*\((.*?)\);", netlist, flags=re.S)
if not gate:
    sys.exit(f"bad_inputs: no scan link gate in {netlist_file}")
opened = re.sub(r"\.B\([^)]*\)", ".B(1'b1)", gate.group(0), count=1)
(out / "scan_gate_tied.v").write_text(netlist.replace(gate.group(0), opened, 1))
print("bad_inputs: one scan link gate tied open")

# out_valid left undriven
if netlist.count(".X(out_valid)") != 1:
    sys.exit(f"bad_inputs: out_valid has no single buffer in {netlist_file}")
(out / "out_valid_cut.v").write_text(netlist.replace(".X(out_valid)", ".X(out_valid_cut)"))

# aligner flops ungated
flops = re.compile(r"(sg13g2_sdfrbpq_1\s+\\u_aligner\S+\s*\(.*?)\.CLK\([^)]*\)", flags=re.S)
ungated, count = flops.subn(r"\1.CLK(clk)", netlist)
if count == 0:
    sys.exit(f"bad_inputs: no aligner flop in {netlist_file}")
(out / "ungated.v").write_text(ungated)
print(f"bad_inputs: {count} aligner flops on the clock port")

# fill made buffers
layout = Path(def_file).read_text()
dense, count = re.subn(r" sg13g2_fill_8 ", " sg13g2_buf_4 ", layout)
if count == 0:
    sys.exit(f"bad_inputs: no fill in {def_file}")
(out / "dense.def").write_text(dense)
print(f"bad_inputs: {count} fill cells made buffers")

# one TopMetal2 box
gds = db.Layout()
gds.dbu = 0.001
top = gds.create_cell("roe")
top.shapes(gds.layer(134, 0)).insert(db.Box(0, 0, 10000, 60000))
gds.write(str(out / "topmetal2.gds"))
print("bad_inputs: one TopMetal2 box")
