#!/usr/bin/env python3
"""Write a small stand-in for a sign-off run's power files, for testing scripts/power_by_part.py.

The folder holds power/instances.tsv, power/clocks.log, report.json and activity/activity.tcl with ten memory
instances, three flops, two clock cells, a gate and a fill cell, and the activity of the 14 memory clock
pins. With --fault, one thing is spoiled that the script must refuse:
  missing_row    a gate's row left out of instances.tsv, so the parts no longer add up to the total
  unparsed_line  a line in clocks.log that is neither a group, a clock nor the end line
  missing_pin    one memory clock pin left out of the activity file
"""
import argparse
import json
from pathlib import Path

MACRO_MW = {"fakeregfile_128x64": 1.2, "fakeram7_256x32": 0.5, "fakeram_256x128": 2.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("out", type=Path)
    parser.add_argument("--fault", choices=["missing_row", "unparsed_line", "missing_pin"])
    args = parser.parse_args()
    (args.out / "power").mkdir(parents=True, exist_ok=True)
    (args.out / "activity").mkdir(parents=True, exist_ok=True)

    rows = [(f"u_decoder.u_bank_{b}.u_macro", "fakeregfile_128x64", 900) for b in range(4)]
    rows += [("u_decoder.u_survivor_ram.u_macro", "fakeram7_256x32", 50)]
    rows += [(f"u_llr_buffer.u_llr_ram_{m}.u_macro", "fakeram_256x128", 150) for m in range(5)]
    rows += [("u_frontend.u_intake.sample[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 1),
             ("u_frontend.u_chest.acc[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 2),
             ("u_decoder.g_path[0].u_path.sums[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 3),
             ("clkbuf_0_clk_core", "BUFx12f_ASAP7_75t_R", 20),
             ("u_decoder.u_bank_0.u_read_gate.u_icg", "ICGx4_ASAP7_75t_R", 5),
             ("_123_", "NAND2xp5_ASAP7_75t_R", 40),
             ("FILLER_0_1", "DECAPx10_ASAP7_75t_R", 0)]
    # Power in microwatts, written in watts as sign-off writes it
    total_mw = sum(uw for _, _, uw in rows) / 1e3
    total_mw += sum(MACRO_MW[cell] for _, cell, _ in rows if cell in MACRO_MW)
    written = [row for row in rows if not (args.fault == "missing_row" and row[0] == "_123_")]
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, cell, uw in written:
        watts = uw * 1e-6
        lines.append(f"{name}\t{cell}\t{0.8 * watts!r}\t{0.1 * watts!r}\t{0.1 * watts!r}\t{watts!r}")
    (args.out / "power/instances.tsv").write_text("\n".join(lines) + "\n")

    groups = [f"GROUP sequential {name}" for name, cell, _ in rows if cell.startswith("DFF")]
    groups += ["GROUP clock clkbuf_0_clk_core", "GROUP clock u_decoder.u_bank_0.u_read_gate.u_icg"]
    if args.fault == "unparsed_line":
        groups.append("GROUP clock")
    groups += ["CLOCK clk_core 1.176e-9 3", "CLOCK clk_cfg 5e-9 0", "SCRIPT FINISHED"]
    (args.out / "power/clocks.log").write_text("\n".join(groups) + "\n")

    report = {"checks": {"power": {"figures": {"power_mw": {"value": total_mw}}}}}
    (args.out / "report.json").write_text(json.dumps(report, indent=1) + "\n")

    rate = 2.0 * 1e9 / 1.176
    activity = []
    for b in range(4):
        activity.append(f'set "::so::activity(u_decoder.u_bank_{b}.u_macro.rclk)" {{{rate * 0.18:.6g} 0.09}}')
        activity.append(f'set "::so::activity(u_decoder.u_bank_{b}.u_macro.ren_in)" {{{rate * 0.01:.6g} 0.18}}')
        if not (args.fault == "missing_pin" and b == 3):
            activity.append(f'set "::so::activity(u_decoder.u_bank_{b}.u_macro.wclk)" {{{rate * 0.15:.6g} 0.075}}')
    activity.append(f'set "::so::activity(u_decoder.u_survivor_ram.u_macro.clk)" {{{rate * 0.04:.6g} 0.02}}')
    for m in range(5):
        activity.append(f'set "::so::activity(u_llr_buffer.u_llr_ram_{m}.u_macro.clk)" {{{rate * 0.01:.6g} 0.005}}')
    activity += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {", "}"]
    (args.out / "activity/activity.tcl").write_text("\n".join(activity) + "\n")


if __name__ == "__main__":
    main()
