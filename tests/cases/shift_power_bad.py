#!/usr/bin/env python3
"""Write hand-made power runs of both levels that the shift power table must reject.

In the shift run named random the slice's VSS drop is 1.3%, over the slice's
limit, and in the one named truncated the top's VDD report has lost its
percentage line. In cut.saif a net has lost its toggle count.
"""

import json
import os
import sys

if len(sys.argv) != 2:
    sys.exit("usage: shift_power_bad.py FOLDER")
out = sys.argv[1]

SUPPLY = 0.7
CELLS = {
    "slice": [("u_tags.g_way\\[0\\].u_sram.u_macro", "M4", 24.8, 92.5), ("tag_flop", "M1", 31.08, 90.18),
              ("compare_nand", "M1", 33.0, 90.18)],
    "top": [("gen_slice\\[0\\].u_slice", "M6", 40.0, 600.0), ("gen_slice\\[1\\].u_slice", "M6", 420.0, 600.0),
            ("head_flop", "M1", 272.16, 400.14)],
}
DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} {height} ) ;
COMPONENTS 3 ;
{components}
END COMPONENTS
END DESIGN
"""
COMPONENTS = {
    "slice": ["u_tags.g_way\\[0\\].u_sram.u_macro fakeram7_64x28 + FIXED ( 10000 90000 ) FN",
              "tag_flop SDFHx1_ASAP7_75t_SL + PLACED ( 31080 90180 ) N",
              "compare_nand NAND2x1_ASAP7_75t_R + PLACED ( 33000 90180 ) N"],
    "top": ["gen_slice\\[0\\].u_slice mtc_slice + FIXED ( 5994 580032 ) FN",
            "gen_slice\\[1\\].u_slice mtc_slice + FIXED ( 383994 580032 ) N",
            "head_flop SDFHx1_ASAP7_75t_SL + PLACED ( 272160 400140 ) N"],
}


def write(path, text):
    path = os.path.join(out, path)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def ir_report(rail, watts, drop, percent=True):
    supply = SUPPLY if rail == "VDD" else 0.0
    worst = supply - drop if rail == "VDD" else drop
    lines = ["########## IR report #################", f"Net              : {rail}",
             "Corner           : default", f"Total power      : {watts:.2e} W",
             f"Supply voltage   : {supply:.2e} V", f"Worstcase voltage: {worst:.2e} V",
             f"Worstcase IR drop: {drop:.2e} V"]
    if percent:
        lines.append(f"Percentage drop  : {100 * drop / SUPPLY:.2f} %")
    lines.append("######################################")
    return "\n".join(lines) + "\n"


def voltages(rail, level, drop):
    """The last instance takes the whole drop, the others a share of it."""
    supply = SUPPLY if rail == "VDD" else 0.0
    sign = -1 if rail == "VDD" else 1
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    cells = CELLS[level]
    for number, (name, layer, x, y) in enumerate(cells, 1):
        lines.append(f"{name},{rail},{layer},{x:.4f},{y:.4f},{supply + sign * drop * number / len(cells):.6f}")
    return "\n".join(lines) + "\n"


def ir_folder(folder, level, watts, drops, truncated=()):
    for rail, drop in zip(("VDD", "VSS"), drops):
        write(f"{folder}/{rail}.log", ir_report(rail, watts, drop, rail not in truncated))
        write(f"{folder}/{rail}.voltage.csv", voltages(rail, level, drop))


for level in ("slice", "top"):
    write(f"{level}/sources/off_stripes.txt", "")

for level, design, width, height in (("slice", "mtc_slice", 128000, 220000), ("top", "mtc_top", 488000, 959840)):
    components = "\n".join(f"    - {line} ;" for line in COMPONENTS[level])
    write(f"{level}.def", DEF.format(design=design, width=width, height=height, components=components))

# the runs, func at the workload's power and two shift patterns
RUNS = {"func": {"slice": (0.1179, (0.0051, 0.0052)), "top": (0.1977, (0.0388, 0.0495))},
        "random": {"slice": (0.0129, (0.0040, 0.0091)), "top": (0.0139, (0.0020, 0.0025))},
        "truncated": {"slice": (0.0129, (0.0040, 0.0051)), "top": (0.0139, (0.0020, 0.0025))}}

for mode, levels in RUNS.items():
    for level, (watts, drops) in levels.items():
        run = f"{level}_{mode}"
        write(f"{run}/power/power.txt", "\n".join([
            "Group                    Internal    Switching      Leakage        Total",
            "                            Power        Power        Power        Power (Watts)",
            "-" * 72,
            f"Total                {0.6 * watts:.6e} {0.25 * watts:.6e} {0.15 * watts:.6e} {watts:.6e} 100.0%",
        ]) + "\n")
        rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        for line in COMPONENTS[level]:
            name, master = line.split()[:2]
            rows.append(f"{name.replace(chr(92), '')}\t{master}\t0.0\t0.0\t1e-06\t1e-06")
        write(f"{run}/power/instances.tsv", "\n".join(rows) + "\n")
        write(f"{run}/power/annotation.txt", "input       212277\nunannotated   803\n")
        window = {"scope": "scan_shift_tb/dut", "window_ns": 9980.0, "nets": 48515, "partly_unknown": 2907,
                  "period_ns": 10.0, "toggles_per_cycle": 0.4}
        write(f"{run}/activity.json", json.dumps(window, indent=1) + "\n")
        truncated = ("VDD",) if mode == "truncated" and level == "top" else ()
        ir_folder(f"{run}/ir", level, watts, drops, truncated)

# a SAIF file whose second net has lost its toggle count
write("cut.saif", """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(TIMESCALE 1 ps)
(DURATION 1000000)
(INSTANCE scan_shift_tb
(INSTANCE dut
(NET
(scan_en (T0 0) (T1 1000000) (TX 0) (TC 0))
(tag_flop_q (T0 500000) (T1 500000) (TX 0)
(compare_out (T0 600000) (T1 400000) (TX 0) (TC 40))
)
)
)
)
""")
