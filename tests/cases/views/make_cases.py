# View check cases

import os
import sys

# Clock to output of the model at the tables' 5.76 and 11.52 fF points (early and late views), setup
# and hold of the inputs, and the mean register arrival without driver, in ps. The routed and
# sign-off figures below are worked out from them by hand at 10 fF.
CORNERS = {
    "ss": {"arrival": {"clk": 426.0, "ring_clk": 60.0}, "tree": {"clk": (315.3, 513.2), "ring_clk": (55.2, 64.9)},
           "setup": -27.08, "hold": 20.0, "scan_setup": 3.5, "scan_hold": 14.0,
           "late": (646.84, 661.66), "early": (598.4, 611.2)},
    "ff": {"arrival": {"clk": 270.0, "ring_clk": 38.0}, "tree": {"clk": (190.4, 320.7), "ring_clk": (34.6, 41.3)},
           "setup": -12.5, "hold": 11.0, "scan_setup": 1.5, "scan_hold": 8.0,
           "late": (401.2, 409.84), "early": (372.5, 380.1)},
}
MODES = ("func", "shift")
PERIODS = {"func": {"clk": 909.0, "ring_clk": 10000.0}, "shift": {"clk": 10000.0, "ring_clk": 10000.0}}
SETUP_UNCERTAINTY = 27.0
HOLD_UNCERTAINTY = 8.0
LOADS = (5.76, 11.52)
LOAD = 10.0
AREA = 85450.668
# Stand-in for the port driver, BUFx4_ASAP7_75t_R, whose delay rises by DRIVER_SLOPE for each fF. OpenSTA
# counts a driving cell's delay above its delay at no load, so each input, with PIN_LOAD, sees DRIVER_DELAY.
DRIVER_SLOPE = 6.0
PIN_LOAD = 2.0
DRIVER_DELAY = DRIVER_SLOPE * PIN_LOAD
# Sign-off reads each port slack this much below the views in a chip netlist, as the driver's slew
# inside the block makes it, and well inside the check's tolerance
SLEW_EFFECT = 1.5
BUDGETS = {"s_axis": (0.0, 400.0), "score": (0.0, 450.0), "ring": (0.0, 4000.0), "scan": (0.0, 4000.0)}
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
    import subprocess

    # Write the abstract as write_abstract_lef -bloat_occupied_layers gives it
    lines = ["VERSION 5.8 ;", "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "MACRO borax_tse",
             "  CLASS BLOCK ;", "  SIZE 320.004 BY 267.03 ;"]
    for name, direction, layer, box in PINS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {' '.join(f'{v:g}' for v in box)} ;", "    END", f"  END {name}"]
    for net, use, columns in (("VSS", "GROUND", [300.808, 20.808]), ("VDD", "POWER", [280.808, 40.808])):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M7 ;"]
        lines += [f"        RECT  {x:g} 1.071 {x + 0.544:g} 265.959 ;" for x in columns]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"]
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]:
        lines += [f"    LAYER {layer} ;", "     RECT  0 0 320.004 267.03 ;"]
    lines += ["  END", "END borax_tse", "END LIBRARY"]
    bloated = os.path.join(folder, "work", "borax_tse_bloated.lef")
    os.makedirs(os.path.dirname(bloated), exist_ok=True)
    open(bloated, "w").write("\n".join(lines) + "\n")

    # Open the pins and the keep-out as make views does
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    out = os.path.join(folder, "borax_tse.lef")
    result = subprocess.run([sys.executable, os.path.join(root, "flow", "handoff", "abstract.py"), "--lef", bloated,
                             "--out", out], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    if result.returncode != 0:
        print(result.stdout)
        sys.exit(1)
    text = open(out).read().split("\n", 2)[2]
    header = ["# Borax-TSE abstract, view check case",
              "# Generated by tests/cases/views/make_cases.py with flow/handoff/abstract.py."]
    open(out, "w").write("\n".join(header) + "\n" + text)


def scalar(kind, value):
    return [f"        {kind}(scalar) {{", f'          values("{value:.5f}");', "        }"]


def input_checks(mode, name, clock, figures):
    """(clock, check, value) of an input's checks in the views."""
    # Sign-off holds scan_en at 0 and sets the scan ports false in func, so only the shift views time them
    if mode == "func" and name.startswith("scan_"):
        return []
    if name == "scan_en":
        return [(related, kind, figures[f"scan_{kind}"]) for related in ("clk", "ring_clk") for kind in ("setup", "hold")]
    kinds = ["setup"] if name in ("rst_n", "ring_rst_n") else ["setup", "hold"]
    return [(clock, kind, figures[kind]) for kind in kinds]


def slack(value):
    return "INF" if value == float("inf") else f"{value:.6f}"


def clock_to_output(figures, kind):
    low, high = figures[kind]
    return low + (high - low) * (LOAD - LOADS[0]) / (LOADS[1] - LOADS[0])


def pin_lines(mode, kind, figures, name):
    index = ", ".join(f"{v:.5f}" for v in LOADS)
    if name in INPUTS:
        lines = [f'    pin("{name}") {{', "      direction : input;", f"      capacitance : {PIN_LOAD:.1f};"]
        for related, check, value in input_checks(mode, name, INPUTS[name], figures):
            lines += ["      timing() {", f'        related_pin : "{related}";', f"        timing_type : {check}_rising;"]
            lines += scalar("rise_constraint", value) + scalar("fall_constraint", value) + ["      }"]
        return lines + ["    }"]
    if mode == "func" and name.startswith("scan_"):
        return [f'    pin("{name}") {{', "      direction : output;", "    }"]
    values = ", ".join(f"{v:.5f}" for v in figures[kind])
    lines = [f'    pin("{name}") {{', "      direction : output;", "      timing() {",
             f'        related_pin : "{OUTPUTS[name]}";', "        timing_type : rising_edge;"]
    for table, numbers in (("cell_rise", values), ("rise_transition", "20.00000, 30.00000"), ("cell_fall", values),
                           ("fall_transition", "20.00000, 30.00000")):
        lines += [f"        {table}(load_table) {{", f'          index_1("{index}");', f'          values("{numbers}");',
                  "        }"]
    return lines + ["      }", "    }"]


def write_liberty(folder, mode, corner, kind, figures):
    index = ", ".join(f"{v:.5f}" for v in LOADS)
    name = f"borax_tse_{mode}_{corner}_{kind}"
    lines = [f"library ({name}) {{", '  comment : "view check case";', "  delay_model : table_lookup;",
             '  time_unit : "1ps";', "  capacitive_load_unit (1,ff);", "  lu_table_template(load_table) {",
             "    variable_1 : total_output_net_capacitance;", f'    index_1("{index}");', "  }"]
    for bus in ("scan_in", "scan_out"):
        lines += [f'  type ("{bus}") {{', "    base_type : array;", "    data_type : bit;", "    bit_width : 2;",
                  "    bit_from : 7;", "    bit_to : 6;", "  }"]
    lines += ['  cell ("borax_tse") {', f"    area : {AREA:.3f};"]
    for clock, arrival in figures["arrival"].items():
        lines += [f'    pin("{clock}") {{', "      direction : input;", "      clock : true;",
                  f"      capacitance : {PIN_LOAD:.1f};"]
        for tree in ("min_clock_tree_path", "max_clock_tree_path"):
            lines += ["      timing() {", f"        timing_type : {tree};"] + scalar("cell_rise", arrival) + \
                scalar("cell_fall", arrival) + ["      }"]
        lines += ["    }"]
    for pin in list(INPUTS) + list(OUTPUTS):
        if not pin.startswith("scan_") or pin == "scan_en":
            lines += pin_lines(mode, kind, figures, pin)
    for bus, direction in (("scan_in", "input"), ("scan_out", "output")):
        lines += [f'    bus("{bus}") {{', f"      bus_type : {bus};", f"      direction : {direction};"]
        for bit in (7, 6):
            lines += ["  " + line for line in pin_lines(mode, kind, figures, f"{bus}[{bit}]")]
        lines += ["    }"]
    lines += ["  }", "}"]
    open(os.path.join(folder, f"{name}.lib"), "w").write("\n".join(lines) + "\n")


def write_driver(folder):
    lines = ["library (case_driver) {", '  comment : "stand-in port driver, view check case";',
             "  delay_model : table_lookup;", '  time_unit : "1ps";', "  capacitive_load_unit (1,ff);",
             "  lu_table_template(load_table) {", "    variable_1 : total_output_net_capacitance;",
             '    index_1("0.00000, 20.00000");', "  }", '  cell ("BUFx4_ASAP7_75t_R") {', "    area : 0.3;",
             '    pin("A") {', "      direction : input;", "      capacitance : 1.0;", "    }", '    pin("Y") {',
             "      direction : output;", '      function : "A";', "      timing() {", '        related_pin : "A";',
             "        timing_sense : positive_unate;"]
    delays = f"10.00000, {10.0 + 20.0 * DRIVER_SLOPE:.5f}"
    for table, values in (("cell_rise", delays), ("cell_fall", delays), ("rise_transition", "20.00000, 40.00000"),
                          ("fall_transition", "20.00000, 40.00000")):
        lines += [f"        {table}(load_table) {{", '          index_1("0.00000, 20.00000");',
                  f'          values("{values}");', "        }"]
    lines += ["      }", "    }", "  }", "}"]
    open(os.path.join(folder, "case_driver.lib"), "w").write("\n".join(lines) + "\n")


def budget(name, mode):
    group = "s_axis" if name.startswith("s_axis") else name.split("_")[0]
    if name in ("rst_n", "ring_rst_n"):
        return (0.0, 0.0)
    if group == "scan" and mode == "func":
        return None
    return BUDGETS.get(group)


def write_timing(folder, mode, corner, figures):
    periods = PERIODS[mode]
    late = clock_to_output(figures, "late")
    early = clock_to_output(figures, "early")

    # Port slack under the model's constraints (port delays 0, no drivers), as the views session reports it
    model = [f"# port timing of the model's constraints, mode {mode}, corner {corner}, view check case"]
    model += [f"arrival {clock} {value:.3f}" for clock, value in figures["arrival"].items()]
    model += [f"tree {clock} {low:.3f} {high:.3f}" for clock, (low, high) in figures["tree"].items()]
    for name, clock in INPUTS.items():
        checks = input_checks(mode, name, clock, figures)
        setup = min((periods[related] - SETUP_UNCERTAINTY - value for related, kind, value in checks if kind == "setup"),
                    default=float("inf"))
        hold = min((-value - HOLD_UNCERTAINTY for related, kind, value in checks if kind == "hold"),
                   default=float("inf"))

        # A port held by case analysis reads 0, one under a false path INF
        if name == "scan_en" and mode == "func":
            setup = hold = 0.0
        model.append(f"port {name} input {slack(setup)} {slack(hold)}")
    for name, clock in OUTPUTS.items():
        if mode == "func" and name.startswith("scan_"):
            model.append(f"port {name} output INF INF")
            continue
        model.append(f"port {name} output {periods[clock] - SETUP_UNCERTAINTY - late:.6f} {early - HOLD_UNCERTAINTY:.6f}")
    open(os.path.join(folder, "timing", f"model_{mode}_{corner}.txt"), "w").write("\n".join(model) + "\n")

    # Sign-off's port slack with the budgets, drivers and derates, a little below the views in a chip netlist
    arrivals = {clock: value + DRIVER_DELAY for clock, value in figures["arrival"].items()}
    signoff = [f"# port timing at sign-off, mode {mode}, corner {corner}, view check case"]
    signoff += [f"arrival {clock} {value:.3f}" for clock, value in arrivals.items()]
    # The case has no derates, so the reference register's early and late arrivals equal the mean
    signoff += [f"reference {clock} {value:.3f} {value:.3f} case_reference_{clock}/CLK" for clock, value in arrivals.items()]
    for name, clock in INPUTS.items():
        limits = budget(name, mode)
        if name == "scan_en" and mode == "func":
            signoff.append(f"port {name} input 0.000000 0.000000")
            continue
        if limits is None or name.startswith("scan_in") and mode == "func":
            signoff.append(f"port {name} input INF INF")
            continue
        checks = input_checks(mode, name, clock, figures)
        setup = min(periods[related] - SETUP_UNCERTAINTY - value - (limits[1] + arrivals[clock])
                    for related, kind, value in checks if kind == "setup")
        hold = min((limits[0] + arrivals[clock] - HOLD_UNCERTAINTY - value for related, kind, value in checks
                    if kind == "hold"), default=float("inf"))
        signoff.append(f"port {name} input {slack(setup - SLEW_EFFECT)} {slack(hold - SLEW_EFFECT)}")
    for name, clock in OUTPUTS.items():
        limits = budget(name, mode)
        if limits is None:
            signoff.append(f"port {name} output INF INF")
            continue
        setup = periods[clock] - SETUP_UNCERTAINTY - (limits[1] - arrivals[clock]) - DRIVER_DELAY - late
        hold = DRIVER_DELAY + early - HOLD_UNCERTAINTY + limits[0] - arrivals[clock]
        signoff.append(f"port {name} output {setup - SLEW_EFFECT:.6f} {hold - SLEW_EFFECT:.6f}")
    open(os.path.join(folder, "timing", f"signoff_{mode}_{corner}.txt"), "w").write("\n".join(signoff) + "\n")


def write_sdc(folder, mode, corner, figures):
    core = figures["arrival"]["clk"] + DRIVER_DELAY
    ring = figures["arrival"]["ring_clk"] + DRIVER_DELAY
    periods = PERIODS[mode]
    title = "functional mode" if mode == "func" else "scan shift mode"
    lines = [
        f"# Borax-TSE {title}, {corner.upper()} corner",
        "# Generated by flow/handoff/handoff_sdc.py for the view check cases. Do not edit.",
        "",
        f"create_clock -name clk -period {periods['clk']:g} [get_ports clk]",
        f"create_clock -name ring_clk -period {periods['ring_clk']:g} [get_ports ring_clk]",
        f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY:g} [all_clocks]",
        f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY:g} [all_clocks]",
        "",
        "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]",
        f"set_load {LOAD:g} [all_outputs]",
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
        f"set_input_delay -clock clk -min {core:.1f} [get_ports score_ready]",
        f"set_output_delay -clock clk -max {450 - core:.1f} $egress_outputs",
        f"set_output_delay -clock clk -min {-core:.1f} $egress_outputs",
        "",
        "# Configuration ring",
        f"set_input_delay -clock ring_clk -max {4000 + ring:.1f} [get_ports {{ring_in_frame}}]",
        f"set_input_delay -clock ring_clk -min {ring:.1f} [get_ports {{ring_in_frame}}]",
        f"set_output_delay -clock ring_clk -max {4000 - ring:.1f} [get_ports {{ring_out_frame}}]",
        f"set_output_delay -clock ring_clk -min {-ring:.1f} [get_ports {{ring_out_frame}}]",
        "",
        "# Scan",
        f"set_input_delay -clock clk -max {4000 + core:.1f} [get_ports {{scan_in[6]}}]",
        f"set_input_delay -clock clk -min {core:.1f} [get_ports {{scan_in[6]}}]",
        f"set_output_delay -clock clk -max {4000 - core:.1f} [get_ports {{scan_out[6]}}]",
        f"set_output_delay -clock clk -min {-core:.1f} [get_ports {{scan_out[6]}}]",
        f"set_input_delay -clock ring_clk -max {4000 + ring:.1f} [get_ports {{scan_in[7]}}]",
        f"set_input_delay -clock ring_clk -min {ring:.1f} [get_ports {{scan_in[7]}}]",
        f"set_output_delay -clock ring_clk -max {4000 - ring:.1f} [get_ports {{scan_out[7]}}]",
        f"set_output_delay -clock ring_clk -min {-ring:.1f} [get_ports {{scan_out[7]}}]",
    ]
    if mode == "func":
        lines += ["# Held low in this mode.", "set_case_analysis 0 [get_ports scan_en]",
                  "# The scan ports carry data only in shift.", "set_false_path -from [get_ports {scan_in[*]}]",
                  "# Same for the chain ends.", "set_false_path -to [get_ports {scan_out[*]}]"]
    else:
        lines += [f"set_input_delay -clock clk -max {4000 + core:.1f} [get_ports scan_en]",
                  f"set_input_delay -clock clk -min {core:.1f} [get_ports scan_en]"]
    lines += [
        "",
        "# Resets",
        f"set_input_delay -clock clk {core:.1f} [get_ports rst_n]",
        f"set_input_delay -clock ring_clk {ring:.1f} [get_ports ring_rst_n]",
        "# rst_n is released through the core reset synchronizer. Bound it to one core period.",
        f"set_max_delay {periods['clk']:g} -ignore_clock_latency -from [get_ports rst_n]",
        "# Its removal is made safe by the synchronizer, so it keeps no hold check.",
        "set_false_path -hold -from [get_ports rst_n]",
        "",
        "# On-chip variation",
        "set_timing_derate -cell_delay -early 0.95",
        "set_timing_derate -cell_delay -late 1.05",
        "set_timing_derate -net_delay -early 0.95",
        "set_timing_derate -net_delay -late 1.05",
    ]
    open(os.path.join(folder, f"borax_tse_{mode}_{corner}.sdc"), "w").write("\n".join(lines) + "\n")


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
    write_driver(folder)
    for mode in MODES:
        for corner, figures in CORNERS.items():
            for kind in ("early", "late"):
                write_liberty(folder, mode, corner, kind, figures)
            write_timing(folder, mode, corner, figures)
            write_sdc(folder, mode, corner, figures)
    print(f"make_cases: wrote the good views in {folder}")


main()
