"""Base-layer XOR of two steppings: A1 may differ from A0 in the metal stack only.

Usage: base_layer_xor.py A0.gds A1.gds [--report FILE] [--names A0 A1]

Both files are compared on the flattened top cell ginseng_hdc, each kit
layer/datatype on its own, and the check fails on any difference. Layer numbers
are read from the kit's KLayout layer properties when the check runs; those
below are what the kit gives now, and "*" means every datatype that the kit
defines for the layer (drawing, pin, fill, block and so on). Text is not
compared, because it carries no mask data.

Base layers, at or below Cont:

  Layer        GDS     What it is
  NWell        31/*    n-well, the body of every PMOS (must exist)
  PWell        46/*    p-well; its block datatype keeps the default p-well out
  nBuLay       32/*    n buried layer under isolated wells, and its block
  Activ        1/*     active area: channels, sources, drains and taps, and
                       its fill, which goes on the same mask (must exist)
  ThickGateOx  44/0    thick gate oxide of the 3.3 V devices
  GatPoly      5/*     gate polysilicon and poly wiring, and its fill (must
                       exist)
  pSD          14/0    p+ source/drain implant (must exist)
  nSD          7/*     n+ source/drain implant, and its block
  SalBlock     28/0    silicide block over resistors and ESD devices
  Cont         6/*     contacts from Activ and GatPoly up to Metal1, the last
                       layer that must match (must exist)

Recognition layers drawn with the devices, compared because they decide
device extraction and which rules apply:

  PolyRes      128/*   poly resistor
  RES          24/*    resistor
  Varicap      70/0    MOS varactor
  Recog        99/*    diodes, ESD devices and other special devices
  Substrate    40/*    substrate region for LVS
  DigiSub      60/0    digital substrate region
  DigiBnd      16/*    digital cell boundary, drawn by the standard cells
  SRAM         25/*    bit-cell region, drawn by the memory macros
  EdgeSeal     39/*    seal ring
  NoDRC        62/0    region excluded from DRC

Layers of optional process modules are compared too, although this block
draws none of them: SiGe HBT (BiWind, BasPoly, EmWind, EmWind3, EmWiHV,
EmWiHV3, EmPoly, DeepCo, ColOpen, ColWind), special MOS implants and wells
(NLDD, PLDD, NExt, PExt, NExtHV, PExtHV, NLDB, PLDB, INLDPWL, RedBuLay,
nBuLayCut, isoNWell), flash (FGEtch, CtrGat, FGImp), photonics (SiWG, SiNWG,
SiGrating, SiNGrating) and other device markers (TRANS, HeatTrans, HeatRes,
MemCap, SMOS, RadHard, IC, EXTBlock). The graphene, sensor, memory, bonding
and backside modules do not all lie below Metal1, but a metal respin must not
draw them either, so they are compared as well.

No layer at or below Cont is left out. Not compared are the interconnect stack
that a metal respin changes (Metal1 to TopMetal2, their vias, MIM, Vmim,
Passiv, dfpad, Polimide), its markers (NoMetFiller, NoRCX, IND) and the layers
without mask data (TEXT, prBoundary, Exchange0 to Exchange4). The outline is
held by the A1 sign-off configuration, not here. A kit layer in none of these
lists, or a shape on a layer that the kit does not define, fails the check.
"""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = "ginseng_hdc"
THREADS = 4
TILE_UM = 100.0
BOXES_SHOWN = 5

BASE = [
    ("NWell", True, "n-well, body of every PMOS"),
    ("PWell", False, "p-well, and its block"),
    ("nBuLay", False, "n buried layer, and its block"),
    ("Activ", True, "active area, and its fill"),
    ("ThickGateOx", False, "thick gate oxide (3.3 V devices)"),
    ("GatPoly", True, "gate polysilicon, and its fill"),
    ("pSD", True, "p+ source/drain implant"),
    ("nSD", False, "n+ source/drain implant, and its block"),
    ("SalBlock", False, "silicide block"),
    ("Cont", True, "contact from Activ and GatPoly to Metal1"),
]

RECOGNITION = [
    ("PolyRes", "poly resistor recognition"),
    ("RES", "resistor recognition"),
    ("Varicap", "MOS varactor recognition"),
    ("Recog", "special device recognition (diodes, ESD)"),
    ("Substrate", "substrate region for LVS"),
    ("DigiSub", "digital substrate region"),
    ("DigiBnd", "digital cell boundary"),
    ("SRAM", "SRAM bit-cell region"),
    ("EdgeSeal", "seal ring"),
    ("NoDRC", "region excluded from DRC"),
]

OPTIONAL = [
    ("SiGe HBT", "BiWind BasPoly EmWind EmWind3 EmWiHV EmWiHV3 EmPoly DeepCo ColOpen ColWind"),
    ("special MOS implants and wells",
     "NLDD PLDD NExt PExt NExtHV PExtHV NLDB PLDB INLDPWL RedBuLay nBuLayCut isoNWell"),
    ("flash", "FGEtch CtrGat FGImp"),
    ("photonics", "SiWG SiNWG SiGrating SiNGrating"),
    ("other device markers", "TRANS HeatTrans HeatRes MemCap SMOS RadHard IC EXTBlock"),
    ("graphene", "GraphBot GraphTop GraphCont GraphPas GraphPad GraphMetal1 GraphMet1L GraphGate"),
    ("sensors", "SNSRing Sensor SNSArms SNSCMOSVia SNSBotVia SNSTopVia"),
    ("memory and thin-film", "HafniumOx MEMVia RFMEM MEMPAD ThinFilmRes"),
    ("bonding and backside",
     "BackMetal1 BackPassiv IntBondVia IntBondMet DevBondVia DevBondMet DevTrench "
     "Redist FBE LBE DeepVia FLM AntVia1 AntMetal1 AntMetal2 AlCuStop"),
]

NOT_COMPARED = [
    ("interconnect stack, which a metal respin changes",
     "Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 "
     "TopVia2 TopMetal2 MIM Vmim Passiv dfpad Polimide"),
    ("interconnect markers", "NoMetFiller NoRCX IND"),
    ("no mask data", "TEXT prBoundary Exchange0 Exchange1 Exchange2 Exchange3 Exchange4"),
]


class CheckError(Exception):
    pass


def read_kit_layers():
    """Kit layer names and their layer/datatype pairs, from the KLayout layer properties."""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set, so the kit's layer map cannot be read")
    path = os.path.join(pdk_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer map {path}: {error}")

    layers = {}
    for entry in tree.getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source)
        if not match or "." not in name:
            raise CheckError(f"cannot parse kit layer entry {name!r} {source!r} in {path}")
        layer_name, purpose = name.split(".", 1)
        layers.setdefault(layer_name, []).append((purpose, int(match.group(1)), int(match.group(2))))
    if not layers:
        raise CheckError(f"no layer found in {path}")
    return path, layers


def classify(kit):
    compared = [(name, required, what) for name, required, what in BASE]
    compared += [(name, False, what) for name, what in RECOGNITION]
    for group, names in OPTIONAL:
        compared += [(name, False, f"optional module: {group}") for name in names.split()]
    left_out = [name for _, names in NOT_COMPARED for name in names.split()]

    listed = [name for name, _, _ in compared] + left_out
    missing = [name for name in listed if name not in kit]
    if missing:
        raise CheckError(f"the kit's layer map lacks {' '.join(missing)}")
    unclassified = [name for name in kit if name not in listed]
    if unclassified:
        raise CheckError(f"kit layers in no list of this check: {' '.join(unclassified)}")
    return compared


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(TOP)
    if top is None:
        raise CheckError(f"{path} has no cell {TOP}")
    return layout, top


def flat_counts(layout, top, wanted):
    """Polygon count of each wanted layer in the flattened top cell, without flattening it."""
    polygons = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths
    layers = {}
    for number, datatype in wanted:
        index = layout.find_layer(number, datatype)
        if index is not None:
            layers[index] = (number, datatype)
    memo = {}

    def count(cell_index):
        if cell_index in memo:
            return memo[cell_index]
        cell = layout.cell(cell_index)
        totals = {}
        for layer in layers:
            shapes = sum(1 for _ in cell.shapes(layer).each(polygons))
            if shapes:
                totals[layer] = shapes
        for instance in cell.each_inst():
            copies = instance.cell_inst.size()
            for layer, shapes in count(instance.cell_index).items():
                totals[layer] = totals.get(layer, 0) + copies * shapes
        memo[cell_index] = totals
        return totals

    return {layers[layer]: shapes for layer, shapes in count(top.cell_index()).items()}


def used_layers(layout, top):
    used = set()
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def layer_index(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        index = layout.layer(number, datatype)
    return index


def compare(a0_path, a1_path, say, names=("A0", "A1")):
    first, second = names
    start = time.monotonic()
    try:
        map_path, kit = read_kit_layers()
        compared = classify(kit)
    except CheckError as error:
        say(f"FAIL  {error}")
        return 1

    # Layer table
    say(f"Kit layer map: {map_path}")
    say(f"{'Layer':<12} {'GDS layer/datatype':<44} What it is")
    for name, required, what in compared:
        pairs = " ".join(f"{number}/{datatype}" for _, number, datatype in kit[name])
        mark = " (must exist)" if required else ""
        say(f"{name:<12} {pairs:<44} {what}{mark}")
    for reason, names in NOT_COMPARED:
        say(f"Not compared, {reason}: {names}")
    say()

    # Inputs
    try:
        layout_a0, top_a0 = read_layout(a0_path)
        layout_a1, top_a1 = read_layout(a1_path)
    except CheckError as error:
        say(f"FAIL  {error}")
        return 1
    if abs(layout_a0.dbu - layout_a1.dbu) > 1e-12:
        say(f"FAIL  database units differ: {layout_a0.dbu} um in {first}, {layout_a1.dbu} um in {second}")
        return 1
    say(f"{first}: {a0_path}, top {TOP}, {top_a0.dbbox()}")
    say(f"{second}: {a1_path}, top {TOP}, {top_a1.dbbox()}")

    # Shapes on a layer that the kit does not define cannot be classed as base or metal
    kit_pairs = {(number, datatype) for entries in kit.values() for _, number, datatype in entries}
    used = used_layers(layout_a0, top_a0) | used_layers(layout_a1, top_a1)
    unknown = sorted(pair for pair in used if pair not in kit_pairs)
    if unknown:
        say("FAIL  shapes on layers that the kit does not define: "
            + " ".join(f"{number}/{datatype}" for number, datatype in unknown))
        return 1

    pairs = []
    for name, required, _ in compared:
        for purpose, number, datatype in kit[name]:
            pairs.append((f"{name}.{purpose}", number, datatype, required and purpose == "drawing"))
    wanted = [(number, datatype) for _, number, datatype, _ in pairs]
    counts_a0 = flat_counts(layout_a0, top_a0, wanted)
    counts_a1 = flat_counts(layout_a1, top_a1, wanted)

    # Tiled XOR of every compared layer/datatype that has shapes in either file
    processor = db.TilingProcessor()
    processor.dbu = layout_a0.dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    for index, (label, number, datatype, _) in enumerate(pairs):
        if not counts_a0.get((number, datatype)) and not counts_a1.get((number, datatype)):
            continue
        processor.input(f"a{index}", layout_a0, top_a0.cell_index(),
                        layer_index(layout_a0, number, datatype))
        processor.input(f"b{index}", layout_a1, top_a1.cell_index(),
                        layer_index(layout_a1, number, datatype))
        results[label] = db.Region()
        processor.output(f"x{index}", results[label])
        processor.queue(f"_output(x{index}, a{index} ^ b{index})")
    xor_start = time.monotonic()
    if results:
        processor.execute("base-layer XOR")
    xor_seconds = time.monotonic() - xor_start

    # Results
    failures = []
    say()
    say(f"{'Layer':<22} {'GDS':>7} {first + ' shapes':>10} {second + ' shapes':>10} {'XOR um2':>12}  Result")
    for label, number, datatype, required in pairs:
        shapes_a0 = counts_a0.get((number, datatype), 0)
        shapes_a1 = counts_a1.get((number, datatype), 0)
        region = results.get(label)
        if region is None:
            if required:
                say(f"{label:<22} {f'{number}/{datatype}':>7} {0:>10} {0:>10} {'':>12}  "
                    "ABSENT from both, must exist")
                failures.append(label)
            continue
        area = region.area() * layout_a0.dbu ** 2
        if not region.is_empty():
            result = "DIFFERS"
        elif shapes_a0 != shapes_a1:
            result = "match (same geometry, other shape count)"
        else:
            result = "match"
        say(f"{label:<22} {f'{number}/{datatype}':>7} {shapes_a0:>10} {shapes_a1:>10} {area:>12.4f}  {result}")
        if result == "DIFFERS":
            merged = region.merged()
            say(f"    {merged.count()} difference polygons, the first at (um):")
            for polygon, _ in zip(merged.each(), range(BOXES_SHOWN)):
                say(f"    {polygon.bbox().to_dtype(layout_a0.dbu)}")
            failures.append(label)
    say(f"{len(pairs) - len(results)} more kit layer/datatypes have no shape in either file, "
        "so their XOR is empty")

    elapsed = time.monotonic() - start
    say()
    say(f"{len(pairs)} layer/datatypes compared, {len(results)} of them by XOR in {xor_seconds:.1f} s "
        f"on {THREADS} threads in {TILE_UM:.0f} um tiles, {elapsed:.1f} s in all")
    if failures:
        say(f"FAIL  base layers differ or are missing: {' '.join(failures)}")
        return 1
    say(f"pass  every compared layer matches between {a0_path} and {a1_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Base-layer XOR of two GDS files")
    parser.add_argument("a0")
    parser.add_argument("a1")
    parser.add_argument("--report")
    parser.add_argument("--names", nargs=2, default=["A0", "A1"], help="labels of the two layouts")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    try:
        status = compare(args.a0, args.a1, say, tuple(args.names))
    except Exception as error:
        say(f"FAIL  the check stopped: {type(error).__name__}: {error}")
        status = 1

    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
