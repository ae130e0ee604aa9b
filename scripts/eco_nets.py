import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
TOKEN = re.compile(r"\([^)]*\)|[^\s()]+")
# Default widths of the routing layers in DEF units, which the nets' non-default rule keeps too.
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}
HELD_FROM = 4  # V4 and M5 upwards


def via_layers(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    return (f"M{match.group(1)}", f"M{match.group(2)}") if match else None


class Layout:
    """A DEF split around its NETS section, with each net's text."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        start = text.index("\nNETS ")
        body_start = text.index("\n", start + 1) + 1
        end = text.index("\nEND NETS", start) + 1
        self.head = text[:start + 1]
        self.tail = text[end:]
        self.blocks = {}
        self.order = []
        for block in re.split(r"(?m)^(?=    - )", text[body_start:end]):
            if not block.strip():
                continue
            name = block.split()[1]
            self.blocks[name] = block
            self.order.append(name)

    def write(self, path, blocks=None):
        blocks = blocks or self.blocks
        with open(path, "w") as handle:
            handle.write(self.head)
            handle.write(f"NETS {len(self.order)} ;\n")
            for name in self.order:
                handle.write(blocks[name])
            handle.write(self.tail)


def split_block(block):
    """Connections of a net and its routing, if any."""
    if "+ ROUTED" not in block:
        return block.rstrip().rstrip(";").rstrip(), ""
    head, routing = block.split("+ ROUTED", 1)
    return head.rstrip(), "+ ROUTED" + routing.rstrip().rstrip(";").rstrip()


def shapes(name, routing):
    """Rectangles and vias of a net's regular wiring."""
    rects, vias = [], []
    tokens = TOKEN.findall(routing)
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token in ("+", "ROUTED", "NEW"):
            if token != "+":
                layer = tokens[index]
                index += 1
                last = None
        elif token == "TAPER":
            continue
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif token == "VIRTUAL":
            x, y = POINT.match(tokens[index]).groups()[:2]
            last = (int(x), int(y), None)
            index += 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = map(int, tokens[index].strip("()").split())
            index += 1
            rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
        elif token.startswith("("):
            x, y, ext = POINT.match(token).groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            half = WIDTH[layer] // 2
            ext = half if ext is None else int(ext)
            if last is not None:
                x1, y1, e1 = last
                e1 = half if e1 is None else e1
                if x1 == x:
                    low, high = sorted(((y1, e1), (y, ext)))
                    rects.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                elif y1 == y:
                    low, high = sorted(((x1, e1), (x, ext)))
                    rects.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                else:
                    sys.exit(f"cannot read wiring of {name}: a diagonal wire")
            last = (x, y, ext)
        elif via_layers(token):
            vias.append((layer, token, last[0], last[1]))
            bottom, top = via_layers(token)
            layer = top if layer == bottom else bottom
        else:
            sys.exit(f"cannot read wiring of {name}: token {token}")
    return rects, vias


def layers(name, routing):
    rects, vias = shapes(name, routing)
    used = {rect[0] for rect in rects}
    for _, via, _, _ in vias:
        bottom, top = via_layers(via)
        used |= {bottom, top, f"V{bottom[1:]}"}
    return sorted(used, key=lambda layer: (int(layer[1:]), layer[0]))


def held(layer_names):
    return [layer for layer in layer_names if int(layer[1:]) >= HELD_FROM + (layer[0] == "M")]


def read_changed(path):
    changed = {}
    with open(path) as handle:
        for line in handle:
            name, mode = line.split()
            changed[name] = mode
    return changed


def command_high(arguments):
    layout = Layout(arguments.start)
    with open(arguments.out, "w") as out:
        for name in layout.order:
            _, routing = split_block(layout.blocks[name])
            if held(layers(name, routing)):
                out.write(name + "\n")


# CHANGED NETS
# Each changed net with the layers of its wiring in the start. A net that is routed anew may not have reached V4 or
# above, since that wiring would go; a branch keeps it.
def command_check(arguments):
    layout = Layout(arguments.start)
    changed = read_changed(arguments.changed)
    faults = []
    print(f"{'net':34} {'mode':7} start layers")
    for name, mode in sorted(changed.items()):
        if name in layout.blocks:
            _, routing = split_block(layout.blocks[name])
            used = layers(name, routing)
        else:
            used = []
        print(f"{name:34} {mode:7} {' '.join(used) or 'new net'}")
        if mode == "route" and held(used):
            faults.append(f"{name} is routed anew but its wiring reaches {' '.join(held(used))}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"{len(changed)} changed nets: {sum(mode == 'route' for mode in changed.values())} routed anew, "
          f"{sum(mode == 'branch' for mode in changed.values())} keep their wiring and gain a branch")


# SCRATCH LAYOUT
# Every net that does not change becomes a special net with its wiring as fixed shapes, so that the router routes
# the changed nets alone and moves nothing else.
def command_scratch(arguments):
    layout = Layout(arguments.patched)
    changed = read_changed(arguments.changed)
    special = []
    for name in list(layout.order):
        if name in changed:
            continue
        head, routing = split_block(layout.blocks[name])
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        lines = [head]
        if routing:
            rects, vias = shapes(name, routing)
            for layer, x1, y1, x2, y2 in rects:
                lines.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
            for layer, via, x, y in vias:
                lines.append(f"      + ROUTED {layer} 0 ( {x} {y} ) {via}")
        special.append("\n".join(lines) + " ;\n")
        layout.order.remove(name)
    start = layout.head.index("\nSPECIALNETS ")
    count = int(layout.head[start:].split()[1])
    end = layout.head.index("\nEND SPECIALNETS", start) + 1
    layout.head = (layout.head[:start + 1] + f"SPECIALNETS {count + len(special)} ;"
                   + layout.head[layout.head.index("\n", start + 1):end] + "".join(special) + layout.head[end:])
    layout.write(arguments.out)


def pin_count(head):
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head.split("+", 1)[0]))


def covered(rect, others):
    """Whether a rectangle lies within the union of others on its layer, checked on a grid of its own edges."""
    layer, x1, y1, x2, y2 = rect
    boxes = [other for other in others if other[0] == layer and other[1] < x2 and other[3] > x1
             and other[2] < y2 and other[4] > y1]
    xs = sorted({x1, x2} | {min(max(box[1], x1), x2) for box in boxes} | {min(max(box[3], x1), x2) for box in boxes})
    ys = sorted({y1, y2} | {min(max(box[2], y1), y2) for box in boxes} | {min(max(box[4], y1), y2) for box in boxes})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if left == right or bottom == top:
                continue
            if not any(box[1] <= left and box[3] >= right and box[2] <= bottom and box[4] >= top for box in boxes):
                return False
    return True


def lost_shapes(name, old, new):
    """Shapes of the old wiring that the new wiring does not keep."""
    old_rects, old_vias = shapes(name, old)
    new_rects, new_vias = shapes(name, new)
    lost = [via for via in old_vias if via not in set(new_vias)]
    return lost + [rect for rect in old_rects if not covered(rect, new_rects)]


def new_layers(name, old, new):
    """Layers of the shapes that the new wiring adds."""
    old_rects, old_vias = shapes(name, old) if old else ([], [])
    new_rects, new_vias = shapes(name, new)
    added = [rect for rect in new_rects if not covered(rect, old_rects)]
    added_vias = [via for via in new_vias if via not in set(old_vias)]
    used = {rect[0] for rect in added}
    for _, via, _, _ in added_vias:
        bottom, top = via_layers(via)
        used |= {bottom, top, f"V{bottom[1:]}"}
    return sorted(used, key=lambda layer: (int(layer[1:]), layer[0]))


# SPLICE
# The changed nets' wiring from the routed scratch layout goes into the patched DEF. A branch net must keep every
# shape of its wiring in the start.
def command_splice(arguments):
    layout = Layout(arguments.patched)
    routed = Layout(arguments.routed)
    start = Layout(arguments.start)
    changed = read_changed(arguments.changed)
    faults = []
    for name, mode in sorted(changed.items()):
        if name not in routed.blocks:
            faults.append(f"{name} is missing from the routed scratch layout")
            continue
        head, _ = split_block(layout.blocks[name])
        _, routing = split_block(routed.blocks[name])
        if not routing:
            if pin_count(head) < 2:
                continue
            faults.append(f"{name} has no wiring after routing")
            continue
        if mode == "branch":
            _, old = split_block(start.blocks[name])
            missing = lost_shapes(name, old, routing)
            if missing:
                faults.append(f"{name} lost {len(missing)} shapes of its wiring in the start, the first {missing[0]}")
        grown = new_layers(name, split_block(start.blocks[name])[1] if name in start.blocks else "", routing)
        if held(grown):
            faults.append(f"{name} gained wiring on {' '.join(held(grown))}")
        layout.blocks[name] = head + "\n      " + routing + " ;\n"
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    layout.write(arguments.out)
    print(f"{len(changed)} nets spliced into {arguments.out}")


# CHANGED WIRING
# Every shape that the change adds, in um, for the DRC windows that must be read: all the wiring of a net routed
# anew, and what a branch net gained.
def command_wiring(arguments):
    final = Layout(arguments.final)
    start = Layout(arguments.start)
    changed = read_changed(arguments.changed)
    units = 1000.0
    count = 0
    with open(arguments.out, "w") as out:
        out.write("net\tlayer\tx1\ty1\tx2\ty2\n")
        for name, mode in sorted(changed.items()):
            _, routing = split_block(final.blocks[name])
            if not routing:
                continue
            rects, vias = shapes(name, routing)
            if mode == "branch":
                old_rects, old_vias = shapes(name, split_block(start.blocks[name])[1])
                rects = [rect for rect in rects if not covered(rect, old_rects)]
                vias = [via for via in vias if via not in set(old_vias)]
            # A via counts as a point on its lower layer.
            boxes = rects + [(layer, x, y, x, y) for layer, _, x, y in vias]
            for layer, x1, y1, x2, y2 in boxes:
                out.write(f"{name}\t{layer}\t{x1 / units:.3f}\t{y1 / units:.3f}\t{x2 / units:.3f}\t{y2 / units:.3f}\n")
                count += 1
    print(f"{count} shapes of changed wiring in {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    high = commands.add_parser("high", help="nets whose wiring reaches V4 or above")
    high.add_argument("--start", required=True)
    high.add_argument("--out", required=True)
    check = commands.add_parser("check", help="changed nets and their start layers")
    check.add_argument("--start", required=True)
    check.add_argument("--changed", required=True)
    scratch = commands.add_parser("scratch", help="scratch layout with every unchanged net held")
    scratch.add_argument("--patched", required=True)
    scratch.add_argument("--changed", required=True)
    scratch.add_argument("--out", required=True)
    splice = commands.add_parser("splice", help="changed nets' wiring into the patched layout")
    splice.add_argument("--patched", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--start", required=True)
    splice.add_argument("--changed", required=True)
    splice.add_argument("--out", required=True)
    wiring = commands.add_parser("wiring", help="shapes that the change adds")
    wiring.add_argument("--final", required=True)
    wiring.add_argument("--start", required=True)
    wiring.add_argument("--changed", required=True)
    wiring.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"wiring": command_wiring, "high": command_high, "check": command_check, "scratch": command_scratch,
     "splice": command_splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
