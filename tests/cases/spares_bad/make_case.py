#!/usr/bin/env python3
"""Writes a small layout and spare list with one fault of each kind that the spare check judges."""
import sys

CLUSTER = [("tielo0", "TIELOx1_ASAP7_75t_L", 162), ("nand20", "NAND2x1_ASAP7_75t_L", 324),
           ("inv0", "INVx2_ASAP7_75t_L", 216), ("dff0", "DFFHQNx1_ASAP7_75t_L", 1080)]


def main():
    out = sys.argv[1]
    plan = ["pitch 21.6", "search 8.64", "edge 5.4", "tie_low TIELOx1_ASAP7_75t_L", "clock clk"]
    plan += [f"cell {master} 1" for _, master, _ in CLUSTER]
    open(f"{out}/spares.txt", "w").write("\n".join(plan) + "\n")

    listed, components = [], []
    for cluster, y in ((0, 13770), (1, 35370)):
        x = 21060
        for kind, master, width in CLUSTER:
            name = f"spare_{cluster}_{kind}"
            listed.append(f"{name} {master} {x / 1000:.3f} {y / 1000:.3f} MX {cluster}")
            place_x = x + (540 if name == "spare_1_inv0" else 0)
            if name != "spare_1_dff0":
                components.append(f"    - {name} {master} + FIXED ( {place_x} {y} ) FS ;")
            x += width
    components.append("    - spare_1_xor20 XOR2x1_ASAP7_75t_L + FIXED ( 40000 35370 ) FS ;")
    components.append("    - u_logic NAND2x1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;")
    open(f"{out}/spares_list.txt", "w").write("# bad case\n" + "\n".join(listed) + "\n")

    nets = [
        "    - spare_0_tie_low ( spare_0_tielo0 L ) ( spare_0_nand20 A ) ( spare_0_inv0 A ) ( spare_0_dff0 D ) + USE SIGNAL ;",
        "    - logic_a ( u_logic Y ) ( spare_0_nand20 B ) + USE SIGNAL ;",
        "    - clknet_leaf_0 ( clkbuf_leaf_0 Y ) ( spare_0_dff0 CLK ) + USE CLOCK ;",
        "    - spare_1_tie_low ( spare_1_tielo0 L ) ( spare_1_nand20 A ) ( spare_1_nand20 B ) ( u_logic A ) + USE SIGNAL ;",
        "    - spare_out ( spare_1_inv0 Y ) ( u_logic B ) + USE SIGNAL ;",
    ]
    text = ["VERSION 5.8 ;", "DESIGN pbd ;", "UNITS DISTANCE MICRONS 1000 ;",
            f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS",
            f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    open(f"{out}/pbd.def", "w").write("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
