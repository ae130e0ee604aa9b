import os
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# A wire of the clock port's net on M4, away from its pins
nets = text.index("\nNETS ")
net = re.compile(r"^ *- clk .*?;\n", re.S | re.M).search(text, nets)
text = text.replace(net.group(0), net.group(0)[:-2] + "\n      NEW M4 ( 20000 30000 ) ( 25000 30000 ) ;\n")

# A wire of clk along the first reserved M6 track
track = re.search(r"^TRACKS Y (\d+) DO \d+ STEP (\d+) LAYER M6 ;", text, re.M)
assert track, "no M6 tracks"
y, step = int(track.group(1)), int(track.group(2))
net = re.compile(r"^ *- clk .*?;\n", re.S | re.M).search(text, nets)
text = text.replace(net.group(0), net.group(0)[:-2] + f"\n      NEW M6 ( 20000 {y} ) ( 21000 {y} ) ;\n")

# A supply via pad 21 nm from the wire on a reserved M6 track, where its width asks 72 nm
every = int(os.environ["RESERVED_EVERY"])
pad_y = y + 10 * every * step + step
supply = text.index("\n    - VDD ", text.index("\nSPECIALNETS "))
route = text.index("+ ROUTED ", supply)
end = text.index("\n", route)
text = text[:end] + f"\n      NEW M6 54 + SHAPE STRIPE ( 40000 {pad_y} ) ( 40104 {pad_y} )" + text[end:]

# A wire of clk 16 nm from the wire on a reserved M7 track
track = re.search(r"^TRACKS X (\d+) DO \d+ STEP (\d+) LAYER M7 ;", text, re.M)
assert track, "no M7 tracks"
x = int(track.group(1)) + 10 * every * int(track.group(2)) + 48
net = re.compile(r"^ *- clk .*?;\n", re.S | re.M).search(text, nets)
text = text.replace(net.group(0), net.group(0)[:-2] + f"\n      NEW M7 ( {x} 30000 ) ( {x} 31000 ) ;\n")

# A scan flip-flop pushed against its left neighbour
sizes = {}
for lef in os.environ["CELL_LEFS"].split():
    for name, width in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY", open(lef).read(), re.S | re.M):
        sizes[name] = round(float(width) * 1000)
places = re.findall(r"^ *- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+) ;$", text, re.M)
rows = {}
for name, master, x, y, _ in places:
    if master in sizes and not master.startswith(("FILLER", "DECAP")):
        rows.setdefault(int(y), []).append((int(x), int(x) + sizes[master], name, master))
moved = None
for y, cells in rows.items():
    cells.sort()
    for (left_x, left_end, _, _), (x, _, name, master) in zip(cells, cells[1:]):
        if master.startswith("SDFH") and x - left_end == 54:
            moved = (name, master, x, y, left_end)
            break
    if moved:
        break
assert moved, "no scan flip-flop with one free site on its left"
name, master, x, y, left_end = moved
text, count = re.subn(rf"^( *- {re.escape(name)} {master} \+ PLACED \( ){x} {y}", rf"\g<1>{left_end} {y}", text, count=1, flags=re.M)
assert count == 1, "scan flip-flop not found"
open(target, "w").write(text)
print(f"moved {name} against its left neighbour")
