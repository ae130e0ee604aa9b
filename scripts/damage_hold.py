import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\((\w+|\\\S+ )\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--add", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()
    head, tail = text.rsplit("endmodule", 1)

    # Each of the first scan inputs gets one more buffer, named as the hold repair names its own.
    added = []
    count = 0

    def pad(match):
        nonlocal count
        if count >= arguments.add:
            return match.group(0)
        count += 1
        net = match.group(1).strip()
        added.append(f" BUFx2_ASAP7_75t_R hold{900000 + count} (.A({net}),\n    .Y(hold_damage_net{count}));\n")
        return f".SI(hold_damage_net{count})"

    head = SCAN_INPUT.sub(pad, head)
    if count < arguments.add:
        sys.exit(f"only {count} scan inputs found")
    wires = "".join(f" wire hold_damage_net{index};\n" for index in range(1, count + 1))
    head = head.replace(";\n", ";\n" + wires, 1)
    with open(arguments.out, "w") as out:
        out.write(head + "".join(added) + "endmodule" + tail)
    print(f"{count} buffers put in front of scan inputs of {arguments.netlist}")


if __name__ == "__main__":
    main()
