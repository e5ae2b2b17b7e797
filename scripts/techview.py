#!/usr/bin/env python3
"""Derive the RVT and LVT technology view of the ASAP7 kit under build/kit.

The kit is read in place. Every file of the view is a build-time copy from
which cells of other flavours (SLVT, SRAM) are filtered out, so synthesis,
repair and clock-tree synthesis can only pick RVT and LVT cells.
"""

import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import shutil
import sys

FLAVOURS = {"R": "RVT", "L": "LVT"}
CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
STAMPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACROS = ["fakeram_256x128", "fakeregfile_128x64"]
CELL_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")


def keep_cell(name):
    match = CELL_SUFFIX.search(name)
    return match is None or match.group(1) in FLAVOURS


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def filter_liberty(text):
    kept, dropped = [], []
    pieces = []
    position = 0
    braces = re.compile(r"[{}]")
    for match in re.finditer(r"^[ \t]*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M):
        if match.start() < position:
            continue
        depth = 0
        for brace in braces.finditer(text, match.end() - 1):
            depth += 1 if brace.group(0) == "{" else -1
            if depth == 0:
                end = brace.end()
                break
        name = match.group(1)
        if keep_cell(name):
            kept.append(name)
            continue
        dropped.append(name)
        pieces.append(text[position:match.start()])
        position = end
        if text[position:position + 1] == "\n":
            position += 1
    pieces.append(text[position:])
    return "".join(pieces), kept, dropped


def filter_lef(text):
    kept, dropped = [], []

    def replace(match):
        name = match.group(1)
        if keep_cell(name):
            kept.append(name)
            return match.group(0)
        dropped.append(name)
        return ""

    filtered = re.sub(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*\n", replace, text, flags=re.M | re.S)
    return filtered, kept, dropped


def write_text(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def copy_gds(source, target):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(source)
    names = [cell.name for cell in layout.each_cell()]
    kept = [name for name in names if keep_cell(name)]
    dropped = [name for name in names if not keep_cell(name)]
    os.makedirs(os.path.dirname(target), exist_ok=True)
    if dropped:
        for name in dropped:
            layout.delete_cell(layout.cell(name).cell_index())
        layout.write(target)
    else:
        shutil.copyfile(source, target)
    return kept, dropped


def read_dont_use(path, cells):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) < 3 or fields[1] not in ("all", "synthesis"):
                sys.exit(f"{path}:{number}: expected 'PATTERN all|synthesis REASON'")
            pattern, scope, reason = fields
            matched = sorted(name for name in cells if fnmatch.fnmatchcase(name, pattern))
            if not matched:
                sys.exit(f"{path}:{number}: {pattern} matches no cell of the view")
            entries.append((pattern, scope, reason, matched))
    return entries


def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--dont-use", default="flow/dont_use.txt")
    args = parser.parse_args()

    kit = args.kit
    out = args.out
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    manifest = []
    cells = set()
    removed = []

    def record(target, source, kept, dropped):
        manifest.append((target, source, len(kept), len(dropped), digest(target)))
        removed.extend(dropped)

    # liberty, by corner
    libs = {corner: [] for corner in CORNERS}
    for corner, tag in CORNERS.items():
        for flavour, vt in FLAVOURS.items():
            for group in GROUPS:
                name = f"asap7sc7p5t_{group}_{vt}_{tag}_nldm_{STAMPS[group]}.lib"
                source = os.path.join(kit, "lib", "NLDM", name)
                if not os.path.exists(source):
                    source += ".gz"
                text, kept, dropped = filter_liberty(read_text(source))
                target = os.path.join(out, "lib", corner, name)
                write_text(target, text)
                record(target, source, kept, dropped)
                cells.update(kept)
                libs[corner].append(target)

    # macros have a typical view only, shared by every corner
    macro_libs = []
    macro_lefs = []
    for macro in MACROS:
        source = os.path.join(kit, "lib", "NLDM", macro + ".lib")
        target = os.path.join(out, "lib", "macro", macro + ".lib")
        write_text(target, read_text(source))
        record(target, source, [macro], [])
        macro_libs.append(target)
        source = os.path.join(kit, "lef", macro + ".lef")
        target = os.path.join(out, "lef", macro + ".lef")
        write_text(target, read_text(source))
        record(target, source, [macro], [])
        macro_lefs.append(target)

    # lef
    tech_source = os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")
    tech_lef = os.path.join(out, "lef", "asap7_tech.lef")
    write_text(tech_lef, read_text(tech_source))
    record(tech_lef, tech_source, [], [])
    cell_lefs = []
    for flavour in FLAVOURS:
        source = os.path.join(kit, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        target = os.path.join(out, "lef", f"asap7sc7p5t_{flavour}.lef")
        text, kept, dropped = filter_lef(read_text(source))
        write_text(target, text)
        record(target, source, kept, dropped)
        cell_lefs.append(target)

    # gds
    gds = []
    for flavour in FLAVOURS:
        source = os.path.join(kit, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds")
        target = os.path.join(out, "gds", f"asap7sc7p5t_{flavour}.gds")
        kept, dropped = copy_gds(source, target)
        record(target, source, kept, dropped)
        gds.append(target)

    # rc settings and extraction rules
    for name in ("setRC.tcl", "rcx_patterns.rules"):
        source = os.path.join(kit, name)
        target = os.path.join(out, "rc", name)
        write_text(target, read_text(source))
        record(target, source, [], [])

    # routing tracks
    source = os.path.join(kit, "openRoad", "make_tracks.tcl")
    target = os.path.join(out, "tracks.tcl")
    write_text(target, read_text(source))
    record(target, source, [], [])

    # layer map and klayout technology, with the view's lef
    source = os.path.join(kit, "KLayout", "asap7.lyt")
    text = read_text(source)
    lef_files = "".join(f"<lef-files>{os.path.abspath(path)}</lef-files>" for path in [tech_lef] + cell_lefs + macro_lefs)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda _: lef_files, text, count=1)
    text = re.sub(r"<base-path>.*?</base-path>", "<base-path></base-path>", text)
    lyt = os.path.join(out, "klayout", "asap7.lyt")
    write_text(lyt, text)
    record(lyt, source, [], [])
    source = os.path.join(kit, "KLayout", "asap7.lyp")
    target = os.path.join(out, "klayout", "asap7.lyp")
    shutil.copyfile(source, target)
    record(target, source, [], [])
    layer_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S).group(1)
    entries = [entry.strip("'") for entry in layer_map.split(";")]
    map_file = os.path.join(out, "klayout", "layers.map")
    write_text(map_file, "".join(entry.replace(" : ", "\t") + "\n" for entry in entries))

    # dont-use list, expanded to the view's cells
    dont_use = read_dont_use(args.dont_use, cells)
    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        handle.write("# cell\tscope\treason (expanded from " + args.dont_use + ")\n")
        for pattern, scope, reason, matched in dont_use:
            for name in matched:
                handle.write(f"{name}\t{scope}\t{reason}\n")
    everywhere = sorted({name for _, scope, _, matched in dont_use if scope == "all" for name in matched})
    synthesis = sorted({name for _, _, _, matched in dont_use for name in matched})

    # check: nothing but RVT and LVT cells in the view
    stray = []
    for target, *_ in manifest:
        if target.endswith((".lib", ".lef")):
            stray += [name for name in re.findall(r"\b\w+_ASAP7_75t_[A-Z]+\b", read_text(target)) if not keep_cell(name)]
    if stray:
        sys.exit(f"techview: cells of other flavours left in the view: {sorted(set(stray))[:10]}")

    # tcl and make settings for the flow
    tcl = [f"set kit_dir {out}",
           f"set kit_tech_lef {tech_lef}",
           f"set kit_cell_lefs {tcl_list(cell_lefs)}",
           f"set kit_macro_lefs {tcl_list(macro_lefs)}",
           f"set kit_macro_libs {tcl_list(macro_libs)}"]
    for corner in CORNERS:
        tcl.append(f"set kit_libs({corner}) {tcl_list(libs[corner])}")
    tcl += [f"set kit_gds {tcl_list(gds)}",
            f"set kit_rc {out}/rc/setRC.tcl",
            f"set kit_rcx_rules {out}/rc/rcx_patterns.rules",
            f"set kit_tracks {out}/tracks.tcl",
            f"set kit_lyt {lyt}",
            "set kit_site asap7sc7p5t",
            "set kit_tap_cell TAPCELL_ASAP7_75t_R",
            f"set kit_dont_use {tcl_list(everywhere)}",
            f"set kit_synth_dont_use {tcl_list(synthesis)}"]
    write_text(os.path.join(out, "kit.tcl"), "\n".join(tcl) + "\n")

    with open(os.path.join(out, "manifest.tsv"), "w") as handle:
        handle.write("file\tsource\tcells_kept\tcells_removed\tsha256\n")
        for row in manifest:
            handle.write("\t".join(str(field) for field in row) + "\n")

    print(f"techview: {len(cells)} cells ({', '.join(FLAVOURS.values())}), "
          f"{len(removed)} removed from shared files, {len(synthesis)} barred, view in {out}")


if __name__ == "__main__":
    main()
