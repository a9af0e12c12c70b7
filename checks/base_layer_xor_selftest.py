"""Self-test of the base-layer XOR: bad inputs that it must fail, and a small pair that it must pass.

Usage: base_layer_xor_selftest.py A0.gds [--work DIR]

Exits 0 only when every case behaves, the moved standard cell is reported on
the MOS layers, and every reported difference lies at that cell.
"""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "base_layer_xor.py")
TOP = "ginseng_hdc"
MOVED_CELL = "sg13g2_nand2_1"
SHIFT_UM = 0.48
MOS_LAYERS = {"Activ.drawing", "GatPoly.drawing", "Cont.drawing"}
BOX = re.compile(r"^\s+\((-?[\d.]+),(-?[\d.]+);(-?[\d.]+),(-?[\d.]+)\)\s*$")


def run_check(a0, a1, report, environment=None):
    result = subprocess.run([sys.executable, CHECK, a0, a1, "--report", report],
                            capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def move_one_cell(source, target):
    """Copy of the layout with the lowest, leftmost instance of MOVED_CELL one site to the east."""
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(TOP)
    instances = [instance for instance in top.each_inst() if instance.cell.name == MOVED_CELL]
    if not instances:
        raise RuntimeError(f"{source} has no instance of {MOVED_CELL} in {TOP}")
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))

    before = instance.dbbox()
    instance.transform(db.DTrans(db.DVector(SHIFT_UM, 0)))
    after = instance.dbbox()
    layout.write(target)
    return before + after


def small_layout(path, layers, top=TOP):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    for number, datatype in layers:
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(0, 0, 2, 2))
    layout.write(path)


def kit_with_extra_layer(work):
    """A layer map like the kit's with one layer that the check has in no list."""
    source = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                          "sg13g2.lyp")
    with open(source) as kit_map:
        text = kit_map.read()
    extra = "<properties><name>NewLayer.drawing</name><source>250/0</source></properties>"
    root = os.path.join(work, "kit_extra")
    target = os.path.join(root, "ihp-sg13g2", "libs.tech", "klayout", "tech")
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, "sg13g2.lyp"), "w") as kit_map:
        kit_map.write(text.replace("</layer-properties>", extra + "</layer-properties>"))
    return root


def main():
    parser = argparse.ArgumentParser(description="Self-test of the base-layer XOR")
    parser.add_argument("a0")
    parser.add_argument("--work", default="build/base_layer_xor_selftest")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    def work(name):
        return os.path.join(args.work, name)

    faults = []

    def expect(case, wanted_status, status, output, must_say):
        found = [text for text in must_say if text not in output]
        if status != wanted_status or found:
            faults.append(case)
            print(f"FAIL  {case}: exit {status}, wanted {wanted_status}; missing from the output: {found}")
            print(output)
        else:
            print(f"pass  {case}: exit {status}")

    # Small inputs
    device_layers = [(1, 0), (5, 0), (6, 0), (31, 0), (14, 0)]
    small_layout(work("small_good.gds"), device_layers)
    small_layout(work("small_activ_only.gds"), [(1, 0)])
    small_layout(work("small_other_top.gds"), device_layers, top="other_top")
    small_layout(work("small_unknown_layer.gds"), device_layers + [(300, 0)])
    with open(work("small_garbage.gds"), "wb") as garbage:
        garbage.write(b"not a stream file\n" * 64)

    status, output = run_check(work("small_good.gds"), work("small_good.gds"), work("small_good.txt"))
    expect("identical small layouts", 0, status, output, ["pass  every compared layer matches"])

    status, output = run_check(work("small_activ_only.gds"), work("small_activ_only.gds"),
                               work("small_activ_only.txt"))
    expect("required layers absent from both", 1, status, output,
           ["GatPoly.drawing", "Cont.drawing", "ABSENT from both, must exist"])

    status, output = run_check(work("small_good.gds"), work("small_other_top.gds"), work("small_other_top.txt"))
    expect("top cell missing", 1, status, output, [f"has no cell {TOP}"])

    status, output = run_check(work("small_good.gds"), work("small_unknown_layer.gds"),
                               work("small_unknown_layer.txt"))
    expect("layer not in the kit", 1, status, output, ["300/0"])

    status, output = run_check(work("small_good.gds"), work("small_garbage.gds"), work("small_garbage.txt"))
    expect("unreadable input", 1, status, output, ["cannot read"])

    status, output = run_check(work("small_good.gds"), work("no_such_file.gds"), work("no_such_file.txt"))
    expect("missing input", 1, status, output, ["no file"])

    without_kit = {name: value for name, value in os.environ.items() if name != "PDK_ROOT"}
    status, output = run_check(work("small_good.gds"), work("small_good.gds"), work("no_kit.txt"), without_kit)
    expect("no kit", 1, status, output, ["PDK_ROOT is not set"])

    other_kit = dict(os.environ, PDK_ROOT=kit_with_extra_layer(args.work))
    status, output = run_check(work("small_good.gds"), work("small_good.gds"), work("kit_extra.txt"), other_kit)
    expect("kit layer in no list", 1, status, output, ["NewLayer"])

    # One standard cell moved by one site in the full layout
    moved = work("a0_moved.gds")
    region = move_one_cell(args.a0, moved)
    print(f"moved one {MOVED_CELL} by {SHIFT_UM} um in x; old and new outline {region}")
    status, output = run_check(args.a0, moved, work("a0_moved.txt"))
    expect("one cell moved", 1, status, output, ["FAIL  base layers differ"])

    # The verdict names the MOS layers
    verdict = [line for line in output.splitlines() if line.startswith("FAIL  base layers differ")]
    named = set(verdict[-1].split(":", 1)[1].split()) if verdict else set()
    if not MOS_LAYERS <= named:
        faults.append("MOS layers named")
        print(f"FAIL  the verdict does not name {' '.join(sorted(MOS_LAYERS - named))}")
    else:
        print(f"pass  the verdict names {' '.join(sorted(named))}")

    # Every difference lies where the cell was or now is
    reach = region.enlarged(0.5, 0.5)
    boxes = [db.DBox(*(float(value) for value in match.groups()))
             for match in map(BOX.match, output.splitlines()) if match]
    stray = [box for box in boxes if not reach.contains(box.p1) or not reach.contains(box.p2)]
    if not boxes or stray:
        faults.append("difference boxes at the moved cell")
        print(f"FAIL  difference boxes: {len(boxes)} reported, outside {reach}: {stray}")
    else:
        print(f"pass  all {len(boxes)} reported difference boxes lie within {reach}")
    for line in output.splitlines():
        if "DIFFERS" in line or line.startswith("FAIL") or BOX.match(line) or "difference polygons" in line:
            print(f"    {line.strip()}")

    if faults:
        print(f"FAIL  the base-layer XOR did not behave in: {'; '.join(faults)}")
        return 1
    print("pass  the base-layer XOR failed on every bad input and passed the good one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
