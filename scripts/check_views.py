#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  Hand-off views read as chip integration reads them
# ------------------------------------------------------------------

import argparse
import re
from pathlib import Path

import target_check as target
from target_check import CannotRun

LEVELS   = {"kvd_tile": ("func", "shift"), "kvd_top": ("func", "mbist", "shift")}
CORNERS  = ("SS", "TT", "FF")
TECH_LEF = target.KIT_LIB_FOLDER.parent.parent / "lef" / "asap7_tech_1x_201209.lef"
TIMEOUT  = 1800

# Port paths of the top compared between its Liberty and its netlist. The
# Liberty stands for the top at 1 ps of port-to-register delay or better.
PORTS     = {"s_lat_tvalid": "input", "s_lat_tdata[5]": "input", "s_wgt_tdata[9]": "input",
             "m_out_tready": "input", "m_out_tvalid": "output", "m_out_tdata[17]": "output",
             "s_lat_tready": "output"}
TOLERANCE = 1.0

# Budgets of the comparison, plain clock-relative ones of the specification
PORT_SDC = """
set_cmd_units -time ps -capacitance fF
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_input_delay  -clock clk 555 [get_ports {s_lat_tvalid s_lat_tdata[5]}]
set_input_delay  -clock clk 500 [get_ports {s_wgt_tdata[9]}]
set_input_delay  -clock clk 445 [get_ports {m_out_tready}]
set_output_delay -clock clk 445 [get_ports {m_out_tvalid m_out_tdata[17]}]
set_output_delay -clock clk 555 [get_ports {s_lat_tready}]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
"""

# The netlist session takes the view's own mode. The writer leaves derates
# out of the model (with the sign-off derates here every port's slack came
# out 30 to 36 ps below the Liberty's), so both sessions run without them.
NETLIST_SDC = """
set_case_analysis 1 [get_pins -hierarchical *mbist_select*/QN]
set_propagated_clock [all_clocks]
"""

SLACK_TCL = """
foreach {port direction} {%s} {
  if {$direction eq "input"} {
    set max [expr [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0] slack]]
    set min [expr [get_property [lindex [find_timing_paths -from [get_ports $port] -path_delay min] 0] slack]]
  } else {
    set max [expr [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] slack]]
    set min [expr [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0] slack]]
  }
  puts [format "PORT %%s %%.2f %%.2f" $port $max $min]
}
puts "SCRIPT FINISHED"
"""


def run_sta(script, work, name):
    path = work / f"{name}.tcl"
    path.write_text(script)
    text = target.run_tool(["sta", "-no_init", "-no_splash", "-exit", path], work / f"{name}.log", TIMEOUT)
    if "SCRIPT FINISHED" not in text:
        raise CannotRun(f"{work / name}.log does not end with SCRIPT FINISHED")
    return text


def check_level(tally, views, level, work):
    folder = views / level
    for name in [f"{level}.gds", f"{level}.v", f"{level}.lef"] + \
                [f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")] + \
                [f"{level}_{mode}.sdc" for mode in LEVELS[level]]:
        target.need(folder / name, f"{level} view")

    # Liberty, each corner in OpenSTA
    for corner in CORNERS:
        text = run_sta(f"read_liberty {folder / f'{level}_{corner}.lib'}\n"
                       f"set cell [get_lib_cells */{level}]\n"
                       f"puts \"CELL [llength $cell] PINS [llength [get_lib_pins */{level}/*]]\"\n"
                       "puts \"SCRIPT FINISHED\"\n", work, f"{level}_{corner}_liberty")
        match = re.search(r"CELL (\d+) PINS (\d+)", text)
        tally.check(f"{level}/liberty/{corner}", bool(match) and match.group(1) == "1" and int(match.group(2)) > 0,
                    f"OpenSTA reads one cell {level} with {match.group(2) if match else 0} pins")

    # LEF in OpenROAD, against the netlist's ports
    script = work / f"{level}_lef.tcl"
    script.write_text(f"read_lef {TECH_LEF}\nread_lef {folder / f'{level}.lef'}\n"
                      f"set master [[ord::get_db] findMaster {level}]\n"
                      "if {$master eq \"NULL\"} { puts \"NO MASTER\"; exit 1 }\n"
                      "puts \"SIZE [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]\"\n"
                      "foreach mterm [$master getMTerms] { puts \"MTERM [$mterm getName] [$mterm getSigType]\" }\n")
    text = target.run_tool(["openroad", "-no_init", "-no_splash", "-exit", script], work / f"{level}_lef.log", TIMEOUT)
    terms = {name for name, kind in re.findall(r"^MTERM (\S+) (\S+)", text, re.M) if kind not in ("POWER", "GROUND")}
    supplies = {name for name, kind in re.findall(r"^MTERM (\S+) (\S+)", text, re.M) if kind in ("POWER", "GROUND")}
    netlist = target.read_text(folder / f"{level}.v", "netlist")
    header = re.search(rf"module\s+{level}\s*\((.*?)\);", netlist, re.S)
    if not header:
        raise CannotRun(f"{folder / level}.v has no module {level}")
    ports = set()
    for declaration in re.findall(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", netlist, re.M):
        names = [name.strip() for name in declaration[4].split(",")]
        for name in names:
            if declaration[1]:
                high, low = int(declaration[2]), int(declaration[3])
                ports |= {f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)}
            else:
                ports.add(name)
    missing = sorted(ports - terms)
    extra = sorted(terms - ports)
    size = re.search(r"^SIZE (\S+) (\S+)", text, re.M)
    tally.check(f"{level}/lef", not missing and not extra and supplies == {"VDD", "VSS"},
                f"OpenROAD reads {level}, {size.group(1)} x {size.group(2)} um, {len(terms)} signal pins"
                f" and {sorted(supplies)}" + (f"; not in the LEF: {missing[:5]}" if missing else "")
                + (f"; not in the netlist: {extra[:5]}" if extra else ""))


def compare_ports(tally, views, work):
    folder = views / "kvd_top"
    tile_lib = views / "kvd_tile" / "kvd_tile_SS.lib"
    libraries = [*target.kit_libs("SS"), *target.macro_libs(), tile_lib]
    ports = " ".join(f"{{{port}}} {direction}" for port, direction in PORTS.items())

    # The top's netlist with its sign-off parasitics, tiles and SRAMs by their Liberty
    spef = target.need(folder / "kvd_top_SS.spef", "top parasitics")
    netlist_text = run_sta(
        "".join(f"read_liberty {library}\n" for library in libraries)
        + f"read_verilog {folder / 'kvd_top.v'}\nlink_design kvd_top\n"
        + f"read_spef {spef}\nreport_parasitic_annotation\n"
        + PORT_SDC + NETLIST_SDC + SLACK_TCL % ports, work, "ports_netlist")

    # The Liberty view alone, in a wrapper with the top's ports
    wrapper = work / "wrapper.v"
    netlist = target.read_text(folder / "kvd_top.v", "netlist")
    header = re.search(r"module\s+kvd_top\s*\((.*?)\);", netlist, re.S).group(1)
    names = [name.strip().lstrip("\\") for name in header.split(",")]
    body = "\n".join(line for line in netlist.splitlines() if re.match(r"^\s*(input|output|inout)\b", line))
    wrapper.write_text(f"module chip ({', '.join(names)});\n{body}\n  kvd_top u_top ("
                       + ", ".join(f".{name}({name})" for name in names) + ");\nendmodule\n")
    model_text = run_sta(f"read_liberty {folder / 'kvd_top_SS.lib'}\nread_verilog {wrapper}\nlink_design chip\n"
                         + PORT_SDC + "set_propagated_clock [all_clocks]\n" + SLACK_TCL % ports, work, "ports_liberty")

    unannotated = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", netlist_text)
    tally.check("kvd_top/spef", len(unannotated) == 2 and unannotated == ["0", "0"],
                f"the netlist with kvd_top_SS.spef: {' and '.join(unannotated) or 'no'} unannotated drivers")

    def slacks(text):
        return {port: (float(setup), float(hold)) for port, setup, hold in re.findall(r"^PORT (\S+) (\S+) (\S+)", text, re.M)}
    flat, model = slacks(netlist_text), slacks(model_text)
    for port in PORTS:
        if port not in flat or port not in model:
            raise CannotRun(f"no slack for {port} in one of the two sessions")
        differences = [abs(a - b) for a, b in zip(flat[port], model[port])]
        tally.check(f"kvd_top/port/{port}", max(differences) <= TOLERANCE,
                    f"setup {flat[port][0]:.1f} ps netlist, {model[port][0]:.1f} ps Liberty; "
                    f"hold {flat[port][1]:.1f} ps netlist, {model[port][1]:.1f} ps Liberty (SS, within {TOLERANCE:g} ps)")


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views as chip integration does.")
    parser.add_argument("--views", type=Path, default=target.REPO_ROOT / "build" / "views")
    arguments = parser.parse_args()
    work = arguments.views.resolve() / "check"

    def body(tally):
        work.mkdir(parents=True, exist_ok=True)
        for level in LEVELS:
            check_level(tally, arguments.views.resolve(), level, work)
        compare_ports(tally, arguments.views.resolve(), work)
    target.main_with(body)


if __name__ == "__main__":
    main()
