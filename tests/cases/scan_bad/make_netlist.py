#!/usr/bin/env python3
import sys

PORTS = [
    ("input", 1, "clk"), ("input", 1, "rst_n"),
    ("output", 1, "l2_req_valid"), ("input", 1, "l2_req_ready"), ("output", 27, "l2_req_addr"),
    ("input", 1, "l2_rsp_valid"), ("output", 1, "l2_rsp_ready"), ("input", 256, "l2_rsp_data"),
    ("input", 1, "tl_dec_valid"), ("output", 1, "tl_dec_ready"), ("input", 27, "tl_dec_addr"),
    ("input", 5, "tl_dec_slot"), ("input", 1, "tl_fet_valid"), ("output", 1, "tl_fet_ready"),
    ("input", 27, "tl_fet_addr"), ("input", 5, "tl_fet_vertex"), ("output", 1, "tl_done_valid"),
    ("output", 5, "tl_done_slot"), ("output", 1, "vx_valid"), ("input", 1, "vx_ready"),
    ("output", 256, "vx_data"), ("output", 1, "vx_miss"), ("input", 1, "hclk"), ("input", 1, "hresetn"),
    ("input", 1, "ahb_sel"), ("input", 12, "ahb_addr"), ("input", 2, "ahb_trans"), ("input", 1, "ahb_write"),
    ("input", 3, "ahb_size"), ("input", 32, "ahb_wdata"), ("input", 1, "ahb_ready"),
    ("output", 1, "ahb_readyout"), ("output", 32, "ahb_rdata"), ("output", 1, "ahb_resp"),
    ("input", 1, "scan_en"), ("input", 36, "scan_in"), ("output", 36, "scan_out"),
]
CHAINS = 36
LENGTH = 4


def main():
    lines = [f"module pbd ({', '.join(name for _, _, name in PORTS)});"]
    for direction, width, name in PORTS:
        lines.append(f" {direction} {'' if width == 1 else f'[{width - 1}:0] '}{name};")
    lines += [" wire clk_buffered;", " wire gated_clk;", " wire inverted_clk;", " wire scan_enable;", " wire low;"]

    cells = [
        " BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));",
        " ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_buffered), .ENA(low), .SE(scan_enable), .GCLK(gated_clk));",
        " INVx2_ASAP7_75t_L clock_inverter (.A(clk_buffered), .Y(inverted_clk));",
        " BUFx2_ASAP7_75t_L scan_enable_buffer (.A(scan_en), .Y(scan_enable));",
        " TIELOx1_ASAP7_75t_L tie_low (.L(low));",
        " TAPCELL_ASAP7_75t_L tap ();",
    ]
    # chains 28 and 29 end on each other's scan output
    ends = {chain: chain for chain in range(CHAINS)}
    ends[28], ends[29] = 29, 28
    for chain in range(CHAINS):
        previous = f"scan_in[{chain}]"
        for k in range(LENGTH):
            name = f"chain{chain}_flop{k}"
            output = f"{name}_qn"
            lines.append(f" wire {output};")
            clock = "hclk" if chain == CHAINS - 1 else ("gated_clk" if chain % 2 else "clk_buffered")
            enable = "scan_enable"

            # faults: a flop with SE tied low, one on the falling edge, one on the other clock
            if chain == 2 and k == 2:
                enable = "low"
            if chain == 9 and k == 1:
                clock = "inverted_clk"
            if chain == 17 and k == 1:
                clock = "hclk"
            cells.append(f" SDFHx1_ASAP7_75t_L \\{name}  (.CLK({clock}), .D(low), .QN({output}), "
                         f".SE({enable}), .SI({previous}));")
            previous = output
        lines.append(f" assign scan_out[{ends[chain]}] = {previous};")

    # a scan flop on no chain
    lines.append(" wire stray_qn;")
    cells.append(" SDFHx1_ASAP7_75t_L stray (.CLK(clk_buffered), .D(low), .QN(stray_qn), .SE(scan_enable), .SI(low));")
    text = "\n".join(lines + cells + ["endmodule", ""])

    with open(sys.argv[1], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
