# View check cases

import os
import sys

# Clock to output of the model at the tables' 5.76 and 11.52 fF points, and setup and hold of the
# inputs, in ps. The routed figures below are worked out from them by hand at 10 fF.
CORNERS = {
    "ss": {"arrival": {"clk": 426.0, "ring_clk": 60.0}, "setup": -7.08, "hold": 20.0, "output": (646.84, 661.66),
           "tree": (315.3, 513.2)},
    "ff": {"arrival": {"clk": 270.0, "ring_clk": 38.0}, "setup": -12.5, "hold": 11.0, "output": (401.2, 409.84),
           "tree": (190.4, 320.7)},
}
PERIODS = {"clk": 909.0, "ring_clk": 10000.0}
SETUP_UNCERTAINTY = 27.0
HOLD_UNCERTAINTY = 8.0
LOADS = (5.76, 11.52)
LOAD = 10.0
INPUTS = {"s_axis_tvalid": "clk", "score_ready": "clk", "ring_in_frame": "ring_clk", "scan_en": "clk",
          "scan_in[6]": "clk", "scan_in[7]": "ring_clk", "rst_n": "clk", "ring_rst_n": "ring_clk"}
OUTPUTS = {"s_axis_tready": "clk", "score_valid": "clk", "ring_out_frame": "ring_clk", "scan_out[6]": "clk",
           "scan_out[7]": "ring_clk"}
PINS = [
    ("clk", "INPUT", "M5", (192.384, 266.946, 192.408, 267.03)),
    ("rst_n", "INPUT", "M5", (190.08, 266.946, 190.104, 267.03)),
    ("ring_clk", "INPUT", "M5", (157.536, 266.946, 157.56, 267.03)),
    ("ring_rst_n", "INPUT", "M5", (158.4, 266.946, 158.424, 267.03)),
    ("ring_in_frame", "INPUT", "M5", (160.128, 266.946, 160.152, 267.03)),
    ("ring_out_frame", "OUTPUT", "M5", (161.856, 266.946, 161.88, 267.03)),
    ("scan_en", "INPUT", "M5", (170.496, 266.946, 170.52, 267.03)),
    ("scan_in[6]", "INPUT", "M5", (172.224, 266.946, 172.248, 267.03)),
    ("scan_in[7]", "INPUT", "M5", (173.952, 266.946, 173.976, 267.03)),
    ("scan_out[6]", "OUTPUT", "M5", (175.68, 266.946, 175.704, 267.03)),
    ("scan_out[7]", "OUTPUT", "M5", (177.408, 266.946, 177.432, 267.03)),
    ("s_axis_tvalid", "INPUT", "M4", (0, 120.0, 0.084, 120.024)),
    ("s_axis_tready", "OUTPUT", "M4", (0, 121.44, 0.084, 121.464)),
    ("score_valid", "OUTPUT", "M5", (157.92, 0, 157.944, 0.084)),
    ("score_ready", "INPUT", "M5", (159.648, 0, 159.672, 0.084)),
]


def write_lef(folder):
    lines = ["# Borax-TSE abstract, view check case", "VERSION 5.8 ;", "MACRO borax_tse", "  CLASS BLOCK ;",
             "  SIZE 320.004 BY 267.03 ;"]
    for name, direction, layer, box in PINS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {' '.join(f'{v:g}' for v in box)} ;", "    END", f"  END {name}"]
    for net, use, columns in (("VSS", "GROUND", [300.808, 20.808]), ("VDD", "POWER", [280.808, 40.808])):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;"]
        lines += [f"        RECT  {x:g} 1.071 {x + 0.544:g} 265.959 ;" for x in columns]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ["M1", "M2", "M3", "M4", "M5"]:
        lines += [f"    LAYER {layer} ;", "     RECT  0 0 320.004 232.03 ;", "     RECT  0 232.03 285.004 267.03 ;"]
    for layer in ["M6", "M7"]:
        lines += [f"    LAYER {layer} ;", "     RECT  0 0 320.004 267.03 ;"]
    lines += ["  END", "END borax_tse", "END LIBRARY"]
    open(os.path.join(folder, "borax_tse.lef"), "w").write("\n".join(lines) + "\n")


def scalar(kind, value):
    return [f"        {kind}(scalar) {{", f'          values("{value:.5f}");', "        }"]


def write_liberty(folder, corner, figures):
    index = ", ".join(f"{v:.5f}" for v in LOADS)
    lines = [f"library (borax_tse_{corner}) {{", '  comment : "view check case";', '  time_unit : "1ps";',
             '  cell ("borax_tse") {']
    low, high = figures["tree"]
    for clock in PERIODS:
        lines += [f'    pin("{clock}") {{', "      direction : input;", "      clock : true;"]
        for kind, value in (("min_clock_tree_path", low), ("max_clock_tree_path", high)):
            lines += ["      timing() {", f"        timing_type : {kind};"] + scalar("cell_rise", value) + \
                scalar("cell_fall", value) + ["      }"]
        lines += ["    }"]
    for name, clock in INPUTS.items():
        lines += [f'    pin("{name}") {{', "      direction : input;"]
        checks = [("setup_rising", figures["setup"])]
        if name not in ("rst_n", "ring_rst_n"):
            checks.append(("hold_rising", figures["hold"]))
        for kind, value in checks:
            lines += ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {kind};"]
            lines += scalar("rise_constraint", value) + scalar("fall_constraint", value) + ["      }"]
        lines += ["    }"]
    for name, clock in OUTPUTS.items():
        values = ", ".join(f"{v:.5f}" for v in figures["output"])
        lines += [f'    pin("{name}") {{', "      direction : output;", "      timing() {",
                  f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
        for kind in ("cell_rise", "cell_fall"):
            lines += [f"        {kind}(template_1) {{", f'          index_1("{index}");', f'          values("{values}");',
                      "        }"]
        lines += ["      }", "    }"]
    lines += ["  }", "}"]
    open(os.path.join(folder, f"borax_tse_{corner}.lib"), "w").write("\n".join(lines) + "\n")


def write_timing(folder, corner, figures):
    # Slack of each port with zero port delays, as the views session reports it
    low, high = figures["output"]
    output = low + (high - low) * (LOAD - LOADS[0]) / (LOADS[1] - LOADS[0])
    model = [f"# port timing of the model's constraints, corner {corner}, view check case"]
    model += [f"arrival {clock} {value:.3f}" for clock, value in figures["arrival"].items()]
    for name, clock in INPUTS.items():
        setup = PERIODS[clock] - SETUP_UNCERTAINTY - figures["setup"]
        hold = -figures["hold"] - HOLD_UNCERTAINTY
        model.append(f"port {name} input {setup:.6f} {hold:.6f}")
    for name, clock in OUTPUTS.items():
        model.append(f"port {name} output {PERIODS[clock] - SETUP_UNCERTAINTY - output:.6f} 100.000000")
    open(os.path.join(folder, "timing", f"model_{corner}.txt"), "w").write("\n".join(model) + "\n")

    # Mean arrivals at sign-off, which the constraints add to each budget
    signoff = [f"# port timing at sign-off, mode func, corner {corner}, view check case"]
    signoff += [f"arrival {clock} {value + 25.0:.3f}" for clock, value in figures["arrival"].items()]
    signoff += [f"port {name} input 100.0 10.0" for name in INPUTS]
    signoff += [f"port {name} output 100.0 10.0" for name in OUTPUTS]
    open(os.path.join(folder, "timing", f"signoff_func_{corner}.txt"), "w").write("\n".join(signoff) + "\n")


def write_sdc(folder, corner, figures):
    core = figures["arrival"]["clk"] + 25.0
    ring = figures["arrival"]["ring_clk"] + 25.0
    lines = [
        f"# Borax-TSE functional mode, {corner.upper()} corner",
        "# Generated by flow/handoff/handoff_sdc.py for the view check cases. Do not edit.",
        "",
        "create_clock -name clk -period 909 [get_ports clk]",
        "create_clock -name ring_clk -period 10000 [get_ports ring_clk]",
        "",
        "# Scan enable",
        "# Held low in this mode.",
        "set_case_analysis 0 [get_ports scan_en]",
        "",
        "# Ingress",
        f"set_input_delay -clock clk -max {400 + core:.1f} [get_ports s_axis_tvalid]",
        f"set_input_delay -clock clk -min {core:.1f} [get_ports s_axis_tvalid]",
        f"set_output_delay -clock clk -max {400 - core:.1f} [get_ports s_axis_tready]",
        f"set_output_delay -clock clk -min {-core:.1f} [get_ports s_axis_tready]",
        "",
        "# Egress",
        "set egress_outputs [get_ports {score_valid}]",
        f"set_input_delay -clock clk -max {450 + core:.1f} [get_ports score_ready]",
        f"set_output_delay -clock clk -max {450 - core:.1f} $egress_outputs",
        "",
        "# Configuration ring",
        f"set_input_delay -clock ring_clk -max {4000 + ring:.1f} [get_ports {{ring_in_frame}}]",
        f"set_output_delay -clock ring_clk -max {4000 - ring:.1f} [get_ports {{ring_out_frame}}]",
        "",
        "# Resets",
        f"set_input_delay -clock clk {core:.1f} [get_ports rst_n]",
        "# rst_n is released through the core reset synchronizer. Bound it to one core period.",
        "set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]",
        "# Its removal is made safe by the synchronizer, so it keeps no hold check.",
        "set_false_path -hold -from [get_ports rst_n]",
    ]
    open(os.path.join(folder, f"borax_tse_func_{corner}.sdc"), "w").write("\n".join(lines) + "\n")


def write_netlist(folder):
    lines = ["// Borax-TSE netlist, view check case", "module borax_tse ("]
    names = [name for name, _, _, _ in PINS]
    ports = []
    for name in names:
        base = name.split("[")[0]
        if base not in ports:
            ports.append(base)
    lines.append("  " + ", ".join(ports))
    lines.append(");")
    for base in ports:
        bits = [name for name, _, _, _ in PINS if name.split("[")[0] == base]
        direction = "input" if any(d == "INPUT" for n, d, _, _ in PINS if n in bits) else "output"
        width = "[7:6] " if len(bits) > 1 else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append("endmodule")
    open(os.path.join(folder, "borax_tse.v"), "w").write("\n".join(lines) + "\n")


def main():
    folder = sys.argv[1]
    os.makedirs(os.path.join(folder, "timing"), exist_ok=True)
    write_lef(folder)
    write_netlist(folder)
    for corner, figures in CORNERS.items():
        write_liberty(folder, corner, figures)
        write_timing(folder, corner, figures)
        write_sdc(folder, corner, figures)
    print(f"make_cases: wrote the good views in {folder}")


main()
