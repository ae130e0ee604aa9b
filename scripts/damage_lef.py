import re
import sys

source, target = sys.argv[1:]
text = open(source).read()


def group(layer):
    """The obstruction rectangles of one layer, as a match of the whole group."""
    obs = re.search(r"^\s*OBS\s*$", text, re.M)
    assert obs, "no OBS section"
    match = re.compile(rf"^\s*LAYER {layer} [^\n]*;\n((?:\s*RECT [^\n]*;\n)+)", re.M).search(text, obs.end())
    assert match, f"no {layer} obstructions"
    return match


# An M7 obstruction across the reserved track in the middle of the block, 2 um long
m7 = group("M7")
rects = [[float(value) for value in line.split()[1:5]] for line in m7.group(1).strip().splitlines()]
middle = len(rects) // 2
left, right = rects[middle - 1], rects[middle]
patch = f"     RECT  {left[2]:.3f} 70 {right[0]:.3f} 72 ;\n"
text = text[:m7.end(1)] + patch + text[m7.end(1):]
print(f"M7 obstruction across the reserved track between x={left[2]:.3f} and {right[0]:.3f}")

# The hundredth M6 obstruction taken out, which opens three tracks
m6 = group("M6")
lines = m6.group(1).splitlines(keepends=True)
removed = lines.pop(99)
text = text[:m6.start(1)] + "".join(lines) + text[m6.end(1):]
print(f"M6 obstruction removed: {removed.strip()}")


def middle_strap(pin):
    """The M9 shape of a supply pin nearest the middle of its row."""
    match = re.search(rf"^\s*PIN {pin}\s*$(.*?)^\s*END {pin}\s*$", text, re.M | re.S)
    assert match, f"no pin {pin}"
    assert re.findall(r"LAYER (\S+)", match.group(1)) == ["M9"], f"{pin} has shapes off M9"
    straps = sorted([float(value) for value in line.split()[1:5]]
                    for line in re.findall(r"^\s*RECT [^\n]*;", match.group(1), re.M))
    return straps[len(straps) // 2]


# An M9 obstruction across a VDD strap, 2 um long
vdd = middle_strap("VDD")
m9 = group("M9")
patch = f"     RECT  {vdd[0]:.3f} 70 {vdd[2]:.3f} 72 ;\n"
text = text[:m9.end(1)] + patch + text[m9.end(1):]
print(f"M9 obstruction across the VDD strap from x={vdd[0]:.3f} to {vdd[2]:.3f}")

# An M9 obstruction 0.02 um beside a VSS strap, half the spacing
vss = middle_strap("VSS")
m9 = group("M9")
patch = f"     RECT  {vss[2] + 0.02:.3f} 80 {vss[2] + 0.04:.3f} 82 ;\n"
text = text[:m9.end(1)] + patch + text[m9.end(1):]
print(f"M9 obstruction 0.02 um east of the VSS strap at x={vss[2]:.3f}")

open(target, "w").write(text)
