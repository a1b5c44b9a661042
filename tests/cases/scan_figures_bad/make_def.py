#!/usr/bin/env python3
import copy
import os
import sys

FLOP = "SDFHx1_ASAP7_75t_R"
HOLD = "HB1xp67_ASAP7_75t_R"
CHAINS = 2
LENGTH = 3


def design():
    pins = [("clk", "INPUT", 0, 5000), ("scan_en", "INPUT", 0, 6000), ("out_data", "OUTPUT", 20000, 6000)]
    components = [("clock_buffer", "BUFx4_ASAP7_75t_R", 1000, 5000), ("tie_low", "TIELOx1_ASAP7_75t_R", 1000, 7000),
                  ("logic_and", "AND2x2_ASAP7_75t_R", 15000, 6000)]
    nets = {"clk": [("PIN", "clk"), ("clock_buffer", "A")], "clk_buffered": [("clock_buffer", "Y")],
            "scan_en": [("PIN", "scan_en")], "low": [("tie_low", "L")], "out_data": [("logic_and", "Y"), ("PIN", "out_data")]}

    for chain in range(CHAINS):
        pins += [(f"scan_in[{chain}]", "INPUT", 0, 1000 + 2000 * chain),
                 (f"scan_out[{chain}]", "OUTPUT", 20000, 1000 + 2000 * chain)]
        previous = f"scan_in_{chain}"
        nets[previous] = [("PIN", f"scan_in[{chain}]")]
        for k in range(LENGTH):
            flop = f"c{chain}_f{k}"
            components.append((flop, FLOP, 4000 + 4000 * k, 1000 + 2000 * chain))
            nets[previous].append((flop, "SI"))
            nets["clk_buffered"].append((flop, "CLK"))
            nets["scan_en"].append((flop, "SE"))
            previous = f"{flop}_qn"
            nets[previous] = [(flop, "QN")]
        nets[previous].append(("PIN", f"scan_out[{chain}]"))

    # chain 0: a hold buffer on the first link, two more in front of a D pin
    components += [("hold1", HOLD, 6000, 1000), ("hold2", HOLD, 9000, 1500), ("hold3", HOLD, 11000, 1500)]
    nets["c0_f0_qn"] = [("c0_f0", "QN"), ("hold1", "A")]
    nets["hold1_y"] = [("hold1", "Y"), ("c0_f1", "SI")]
    nets["c0_f1_qn"] += [("hold2", "A")]
    nets["hold2_y"] = [("hold2", "Y"), ("hold3", "A")]
    nets["hold3_y"] = [("hold3", "Y"), ("c0_f2", "D")]
    nets["c0_f2_qn"] += [("logic_and", "B")]

    # chain 1: a hold buffer that also feeds logic, two inverters in front of scan_out
    components += [("hold4", HOLD, 6000, 3000), ("chain_inverter_a", "INVx1_ASAP7_75t_R", 14000, 3000),
                   ("chain_inverter_b", "INVx1_ASAP7_75t_R", 17000, 3000)]
    nets["c1_f0_qn"] = [("c1_f0", "QN"), ("hold4", "A")]
    nets["hold4_y"] = [("hold4", "Y"), ("c1_f1", "SI"), ("logic_and", "A")]
    nets["c1_f2_qn"] = [("c1_f2", "QN"), ("chain_inverter_a", "A")]
    nets["inverted"] = [("chain_inverter_a", "Y"), ("chain_inverter_b", "A")]
    nets["c1_f2_out"] = [("chain_inverter_b", "Y"), ("PIN", "scan_out[1]")]

    tied = ["c0_f0", "c0_f1", "c1_f0", "c1_f1", "c1_f2"]
    nets["low"] += [(flop, "D") for flop in tied]
    return {"pins": pins, "components": components, "nets": nets}


def write(path, layout, sections=("COMPONENTS", "PINS", "NETS"), garble=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pbd ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 8000 ) ;"]
    if "COMPONENTS" in sections:
        lines.append(f"COMPONENTS {len(layout['components'])} ;")
        for name, master, x, y in layout["components"]:
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
        lines.append("END COMPONENTS")
    if "PINS" in sections:
        lines.append(f"PINS {len(layout['pins'])} ;")
        for name, direction, x, y in layout["pins"]:
            lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                      "        + LAYER M4 ( -42 -12 ) ( 42 12 )", f"        + PLACED ( {x} {y} ) N ;"]
        lines.append("END PINS")
    if "NETS" in sections:
        lines.append(f"NETS {len(layout['nets'])} ;")
        for name, connections in layout["nets"].items():
            text = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
            if name == garble:
                text = text[:-2]
            lines += [f"    - {name} {text} + USE SIGNAL", "      + ROUTED M2 ( 1000 1000 ) ( 2000 * )",
                      "      NEW M1 ( 1000 1000 ) VIA12 ;"]
        lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_def.py FOLDER")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    layout = design()
    write(os.path.join(folder, "good.def"), layout)

    # chain 1 stops at its last flop, scan_out[1] is left on a net of its own
    short = copy.deepcopy(layout)
    short["nets"]["c1_f2_out"].remove(("PIN", "scan_out[1]"))
    short["nets"]["scan_out_1"] = [("PIN", "scan_out[1]")]
    write(os.path.join(folder, "short_chain.def"), short)

    # a scan flop whose SI is tied low
    stray = copy.deepcopy(layout)
    stray["components"].append(("stray", FLOP, 12000, 7000))
    stray["nets"]["low"].append(("stray", "SI"))
    stray["nets"]["clk_buffered"].append(("stray", "CLK"))
    write(os.path.join(folder, "stray_flop.def"), stray)

    # a connection without its closing parenthesis, and a file without nets
    write(os.path.join(folder, "garbled_net.def"), layout, garble="hold2_y")
    write(os.path.join(folder, "no_nets.def"), layout, sections=("COMPONENTS", "PINS"))


if __name__ == "__main__":
    main()
