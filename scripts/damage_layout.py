import re
import sys

source, target = sys.argv[1:]
text = open(source).read()

# A macro of bank 1 turned MX (FS in DEF)
text, count = re.subn(r"(u_sram_b1_a2\.u_macro fakeram_256x64 \+ FIXED \( \d+ \d+ \) )N\b", r"\1FS", text)
assert count == 1, "macro not found"

# cir_data[5] moved to the east end of the south edge
pin = re.search(r"- cir_data\[5\] .*?;\n", text, re.S)
moved = re.sub(r"\+ (FIXED|PLACED) \( \d+ ", r"+ \1 ( 190000 ", pin.group(0))
text = text.replace(pin.group(0), moved)

# One row reaching into the macro strip
rows = re.findall(r"^ROW .*;$", text, re.M)
top = max(rows, key=lambda row: int(row.split()[4]))
y = int(top.split()[4]) + 40 * 270
text = text.replace(top, top + "\n" + re.sub(r"^ROW (\S+) (\S+) (\d+) (\d+)", lambda m: f"ROW STRIP_ROW {m.group(2)} {m.group(3)} {y}", top))
# clk moved from M5 to M4
clock = re.search(r"- clk \+ NET clk .*?;\n", text, re.S)
text = text.replace(clock.group(0), clock.group(0).replace("+ LAYER M5", "+ LAYER M4"))

# One reserved M6 track without its obstruction
text, count = re.subn(r"^(\s*- LAYER M6\s*\n?\s*RECT [^;]*;\n)", "", text, count=1, flags=re.M)
assert count == 1, "no M6 obstruction found"
text = re.sub(r"^BLOCKAGES (\d+) ;", lambda match: f"BLOCKAGES {int(match.group(1)) - 1} ;", text, flags=re.M)
# The die made one row taller than the frozen outline
area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
assert area, "no DIEAREA found"
text = text.replace(area.group(0), f"DIEAREA ( 0 0 ) ( {area.group(1)} {int(area.group(2)) + 270} ) ;")
open(target, "w").write(text)
