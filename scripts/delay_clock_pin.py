#!/usr/bin/env python3
"""Write a copy of a netlist with a chain of buffers ahead of one instance's clock pin."""

import argparse
import re
import sys

from layout_files import LayoutError, fail


def delay(text, instance, pin, buffers, cell):
    head = re.search(rf"^\s*\w+\s+\\?{re.escape(instance)}\s*\(", text, re.M)
    if not head:
        raise LayoutError(f"no instance {instance}")
    connection = re.compile(rf"\.{pin}\s*\(\s*([^()\s]+)\s*\)")
    found = connection.search(text, head.end())
    if not found or text.find(";", head.end()) < found.start():
        raise LayoutError(f"{instance} has no .{pin}() connection")
    source = found.group(1)
    nets = [f"late_{pin}_{index}" for index in range(buffers)]
    chain = [f"  wire {net};" for net in nets]
    previous = source
    for index, net in enumerate(nets):
        chain.append(f"  {cell} late_{pin}_buffer_{index} (.A({previous}), .Y({net}));")
        previous = net
    text = text[:found.start()] + f".{pin}({previous})" + text[found.end():]
    end = text.find("endmodule", head.end())
    if end < 0:
        raise LayoutError(f"no endmodule after {instance}")
    return text[:end] + "\n".join(chain) + "\n" + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--buffers", type=int, default=4)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        text = delay(text, args.instance, args.pin, args.buffers, args.cell)
        with open(args.output, "w") as handle:
            handle.write(text)
    except (OSError, LayoutError) as error:
        fail(str(error))
    print(f"{args.buffers} buffers ahead of {args.instance}/{args.pin} in {args.output}")


if __name__ == "__main__":
    sys.exit(main())
