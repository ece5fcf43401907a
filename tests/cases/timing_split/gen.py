#!/usr/bin/env python3
# ============================================================================
# gen.py : small session tree for timing_split.py
# ============================================================================
"""Writes the views and sessions of two endpoints a level into FOLDER. Setup
of u_engine/a_reg/D steps 0.3000, 0.1500, 0.1500, 0.1000 through the four
settings, and 0.1200 in the flat chip."""

import sys
from pathlib import Path

MODES = ("func", "shift", "bist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = {"setup": ("max", "slow"), "hold": ("min", "fast")}
SETTINGS = ("signoff", "liberty", "extraction", "fill")

# Slack of each endpoint in the settings signoff, liberty, extraction, fill
ENDS = {
    "rfbe_deflate": {
        "setup": {"u_engine/a_reg/D": (0.3000, 0.1500, 0.1500, 0.1000),
                  "u_engine/b_reg/D": (0.4000, 0.3000, 0.3000, 0.2800)},
        "hold": {"u_link1/u_macro/A_BM[0]": (0.0500, 0.0200, 0.0200, 0.0300),
                 "u_engine/c_reg/D": (0.0600, 0.0400, 0.0400, 0.0350)},
    },
    "rfbe_chip": {
        "setup": {"u_core/u_color/p_reg/D": (0.2786, 0.0641, 0.0641, 0.0315),
                  "vi_ready": (0.3781, 0.3667, 0.3667, 0.2624)},
        "hold": {"u_core/u_tb2/u_macro/A_DIN[61]": (0.0505, 0.0134, 0.0134, 0.0298),
                 "u_core/u_vin/m_reg/SCD": (0.0656, 0.0454, 0.0454, 0.0451)},
    },
}
# In the flat chip: the chip's endpoints, then the partition's under u_core/u_deflate
FLAT = {"setup": {"u_core/u_color/p_reg/D": 0.0300, "vi_ready": 0.2624,
                  "u_core/u_deflate/u_engine/a_reg/D": 0.1200, "u_core/u_deflate/u_engine/b_reg/D": 0.2800},
        "hold": {"u_core/u_tb2/u_macro/A_DIN[61]": 0.0298, "u_core/u_vin/m_reg/SCD": 0.0451,
                 "u_core/u_deflate/u_link1/u_macro/A_BM[0]": 0.0250, "u_core/u_deflate/u_engine/c_reg/D": 0.0350}}


def path_block(pin, slack, side):
    return (f"Startpoint: start_reg\nEndpoint: {pin.rsplit('/', 1)[0]}\nPath Type: {side}\n\n"
            f"             0.0100    0.0009    7.5951 ^ {pin} (sg13g2_sdfrbpq_1)\n"
            "                                 7.5951   data arrival time\n\n"
            f"                                 {slack:.4f}   slack (MET)\n\n")


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)


def main(folder):
    folder = Path(folder)
    for level, checks in ENDS.items():
        for mode in MODES:
            # A later mode is slightly better, so that every row is of func
            extra = 0.0 if mode == "func" else 0.001
            for check, (side, corner) in CHECKS.items():
                lines = [f"slack\t{side}\t{'setup' if side == 'max' else 'hold'}\t{int(end == 'vi_ready')}\t"
                         f"{slacks[0] + extra:.6f}\t{end}\tstart_reg/Q\n" for end, slacks in checks[check].items()]
                worst = min(slacks[0] for slacks in checks[check].values()) + extra
                write(folder / "signoff" / level / "timing" / mode / CORNERS[corner] / "sta.tsv",
                      "clock\tcore_clk\t8.470000\n" + "".join(lines) + f"worst\t{side}\t{worst:.6f}\nend\n")

                write(folder / "fill_effect" / f"{level}_signoff" / mode / check / "slacks.txt",
                      f"session {mode} {check}\n" + "".join(f"{end} {slacks[0] + extra}\n"
                                                           for end, slacks in checks[check].items())
                      + f"end {len(checks[check])}\n")

                # Reports: the flow's and the hand-off's, with their worst path
                flow = min(slacks[2] for slacks in checks[check].values()) + extra
                handoff = min(slacks[3] for slacks in checks[check].values()) + extra
                worst_end = min(checks[check], key=lambda end: checks[check][end][3])
                flow_end = min(checks[check], key=lambda end: checks[check][end][2])
                report = folder / "build" / level / "reports" / f"final_{mode}_{corner}.timing.txt"
                key = "wns" if check == "setup" else "hold_wns"
                text = report.read_text() if report.is_file() else f"# Written by flow/timing.tcl: {level}\n"
                write(report, text + f"{key} {flow:.3f}\n" + path_block(flow_end, flow, side))
                report = folder / "handoff" / level / "timing" / f"{mode}_{corner}.txt"
                text = report.read_text() if report.is_file() else f"# Written by flow/handoff_timing.tcl: {level}\n"
                write(report, text + f"{check}_wns {handoff:.4f}\n" + path_block(worst_end, handoff, side))

            # Each fill-effect session lists both checks
            for state, index in (("bare", 2), ("filled", 3)):
                for corner in CORNERS:
                    write(folder / "fill_effect" / level / state / mode / corner / "endpoints.txt",
                          "".join(f"{check} {slacks[index] + extra:.6f} {end} start_reg/Q\n"
                                  for check in CHECKS for end, slacks in checks[check].items()))

        # Sessions of func
        for check in CHECKS:
            settings = SETTINGS + (("netlist", "flat") if level == "rfbe_chip" else ())
            for setting in settings:
                if setting in SETTINGS:
                    slacks = {end: values[SETTINGS.index(setting)] for end, values in checks[check].items()}
                elif setting == "netlist":
                    slacks = {end: values[3] for end, values in checks[check].items()}
                else:
                    slacks = FLAT[check]
                worst = min(slacks, key=slacks.get)
                write(folder / "out" / level / "sessions" / f"func_{check}_{setting}.txt",
                      f"session {setting} {check}\nunannotated 12\npartial 0\nworst {slacks[worst]:.6f} {worst}\n"
                      + "".join(f"slack {slack:.6f} {end}\n" for end, slack in slacks.items())
                      + f"end {len(slacks)}\n")


if __name__ == "__main__":
    main(sys.argv[1])
