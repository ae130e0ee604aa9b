import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
assert area, "no DIEAREA found"
die_width, die_height = int(area.group(1)), int(area.group(2))

# A macro of bank 1 turned MX (FS in DEF)
text, count = re.subn(r"(u_sram_b1_a2\.u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \) )N\b", r"\1FS", text)
assert count == 1, "macro not found"

# cir_data[5] moved to the east end of the south edge
pin = re.search(r"- cir_data\[5\] .*?;\n", text, re.S)
moved = re.sub(r"\+ (FIXED|PLACED) \( \d+ ", lambda m: f"+ {m.group(1)} ( {die_width * 95 // 100} ", pin.group(0))
text = text.replace(pin.group(0), moved)

# One row across the lowest macro, inside its keep-out, and one row above the top of the core
rows = re.findall(r"^ROW .*;$", text, re.M)
first = min(rows, key=lambda row: int(row.split()[4]))
macro_y = min(int(y) for y in re.findall(r"fakeram_256x64 \+ FIXED \( \d+ (\d+) \)", text))
strip_y = int(first.split()[4]) + (macro_y - int(first.split()[4])) // 270 * 270 + 270
blockage_tops = [int(y) for y in re.findall(r"- PLACEMENT\s+RECT \( \d+ \d+ \) \( \d+ (\d+) \)", text)]
top_y = max([int(row.split()[4]) + 270 for row in rows] + blockage_tops)
added = [re.sub(r"^ROW (\S+) (\S+) (\d+) (\d+)", lambda m: f"ROW {name} {m.group(2)} {m.group(3)} {y}", first)
         for name, y in (("STRIP_ROW", strip_y), ("EXTRA_ROW", top_y))]
text = text.replace(first, "\n".join([first, *added]))

# clk moved from M5 to M4
clock = re.search(r"- clk \+ NET clk .*?;\n", text, re.S)
text = text.replace(clock.group(0), clock.group(0).replace("+ LAYER M5", "+ LAYER M4"))

# One reserved M6 track without its obstruction
text, count = re.subn(r"^(\s*- LAYER M6\s*\n?\s*RECT [^;]*;\n)", "", text, count=1, flags=re.M)
assert count == 1, "no M6 obstruction found"
text = re.sub(r"^BLOCKAGES (\d+) ;", lambda match: f"BLOCKAGES {int(match.group(1)) - 1} ;", text, flags=re.M)

# The die made one row taller than the frozen outline
text = text.replace(area.group(0), f"DIEAREA ( 0 0 ) ( {die_width} {die_height + 270} ) ;")
open(target, "w").write(text)
