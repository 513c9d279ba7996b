# Planted faults in the hand-off views
import argparse
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default="build/handoff")
parser.add_argument("--work", default="build/view_faults")
args = parser.parse_args()

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.py")
TRACK_X = 0.46 + 3.68 * 400


def pin_section(text, name):
    match = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n  END {re.escape(name)}\n", text, re.S)
    if match is None:
        raise ValueError(f"no pin {name} in the LEF")
    return match


def edit_pin(text, name, change):
    match = pin_section(text, name)
    return text[:match.start()] + change(match.group(0)) + text[match.end():]


def move_to_west(section):
    def west(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT 0 {y0:g} {x1 - x0:g} {y1:g} ;"
    return re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", west, section)


def drop_group(text, header):
    start = text.find(header)
    if start < 0:
        raise ValueError(f"no {header} in the Liberty")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    raise ValueError(f"{header} does not close")


def narrow_type(text, name):
    pattern = (rf'(type \("{name}"\) \{{\s*base_type : array;\s*data_type : bit;\s*bit_width : )(\d+);'
               r'(\s*bit_from : )(\d+);')
    result, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) - 1};{m.group(3)}{int(m.group(4)) - 1};",
                            text)
    if count != 1:
        raise ValueError(f"no type {name} in the Liberty")
    return result


def add_obstruction(text):
    result, count = re.subn(r"(\n  OBS\n(?:.*\n)*?    LAYER met4 ;\n)",
                            rf"\g<1>      RECT {TRACK_X - 0.2:.2f} 1000 {TRACK_X + 0.2:.2f} 1010 ;\n", text, count=1)
    if count != 1:
        raise ValueError("no met4 obstructions in the LEF")
    return result


# Each fault: name, file, edit, check that must fail, text that its output must name
FAULTS = [
    ("pin_on_wrong_edge", "bgs.lef", lambda text: edit_pin(text, "hist_valid", move_to_west),
     "pin edges", "hist_valid on west"),
    ("pin_direction", "bgs.lef", lambda text: edit_pin(text, "apb_pready", lambda s: s.replace("OUTPUT", "INPUT")),
     "lef ports", "apb_pready"),
    ("signal_pin_on_met5", "bgs.lef",
     lambda text: edit_pin(text, "scan_in[0]", lambda s: re.sub(r"LAYER met\d", "LAYER met5", s)),
     "pin layers", "scan_in[0] on met5"),
    ("supply_on_met4", "bgs.lef", lambda text: edit_pin(text, "VDD", lambda s: s.replace("LAYER met5", "LAYER met4")),
     "supply pins", "VDD: USE POWER, DIRECTION INOUT, on met4"),
    ("obstruction_on_track", "bgs.lef", add_obstruction,
     "reserved tracks", f"track x = {TRACK_X:.2f} um obstructed"),
    ("liberty_port_missing", "bgs_tt_025C_1v80.lib", lambda text: drop_group(text, 'pin("ev_row_end")'),
     "liberty tt_025C_1v80 ports", "missing ev_row_end"),
    ("liberty_bus_width", "bgs_ss_100C_1v60.lib", lambda text: narrow_type(text, "hist_row"),
     "liberty ss_100C_1v60 buses", "hist_row"),
    ("liberty_missing", "bgs_ff_n40C_1v95.lib", None, "file bgs_ff_n40C_1v95.lib", "missing"),
    ("sdc_project_path", "bgs_func.sdc", lambda text: "source /opt/signoff/sdc.tcl\n" + text,
     "sdc func", "source /opt/signoff/sdc.tcl"),
]


def run(folder):
    result = subprocess.run([sys.executable, CHECK, "--handoff", folder], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


print(f"plant_view_faults: checking the views in {args.handoff} as they are", flush=True)
handoff = os.path.abspath(args.handoff)
base_code, base_output = run(handoff)
base_failed = set(re.findall(r"FAIL ([^:]+):", base_output))
print(f"plant_view_faults: unchanged views exit {base_code}, failing: {', '.join(sorted(base_failed)) or 'none'}",
      flush=True)

missed = []
for name, target, edit, check_name, evidence in FAULTS:
    folder = os.path.join(args.work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in os.listdir(handoff):
        if entry != target:
            os.symlink(os.path.join(handoff, entry), os.path.join(folder, entry))
    if edit is not None:
        with open(os.path.join(handoff, target)) as handle:
            text = handle.read()
        with open(os.path.join(folder, target), "w") as handle:
            handle.write(edit(text))
    print(f"plant_view_faults: {name}: planted in {target}", flush=True)
    code, output = run(folder)
    lines = [line for line in output.splitlines() if line.startswith(f"check_views: FAIL {check_name}:")]
    named = evidence in output and evidence not in base_output
    caught = code != 0 and lines and named
    print(f"plant_view_faults: {name}: {'caught' if caught else 'MISSED'} by '{check_name}'"
          + (f" ({lines[0].split(': ', 2)[-1]})" if lines else ""), flush=True)
    if not caught:
        missed.append(name)
        print(output, flush=True)

print(f"plant_view_faults: {len(FAULTS) - len(missed)} of {len(FAULTS)} faults caught"
      + (f", missed: {', '.join(missed)}" if missed else ""), flush=True)
sys.exit(1 if missed else 0)
