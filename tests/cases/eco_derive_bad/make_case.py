#!/usr/bin/env python3
"""Writes a change whose own netlist needs one XOR2 more than the layout holds."""
import sys


def main():
    out, spares = sys.argv[1], int(sys.argv[2])
    lines = ["module pbd_bad_change(clk, request_valid, l2_req_valid);", "  input clk;",
             "  input request_valid;", "  output l2_req_valid;"]
    previous = "request_valid"
    for index in range(spares + 1):
        net = "l2_req_valid" if index == spares else f"n{index}"
        if index < spares:
            lines.append(f"  wire {net};")
        lines.append(f"  XOR2x1_ASAP7_75t_L x{index} (.A({previous}), .B(request_valid), .Y({net}));")
        previous = net
    lines.append("endmodule")
    open(f"{out}/patch.v", "w").write("\n".join(lines) + "\n")
    open(f"{out}/cut.txt", "w").write("input request_valid port_output l2_req_valid\n"
                                      "output l2_req_valid port_output l2_req_valid\nclock clk\n")


if __name__ == "__main__":
    main()
