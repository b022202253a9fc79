#!/usr/bin/env python3
"""Top cell, database unit and cell names of the final GDS.

Run with the KLayout Python: $PYTHON_EXE scripts/gds_check.py [GDS]

The stream format keeps the units in the library's UNITS record, the second
value of which is the database unit in metres ("GDSII", sections "Record
Structure" and "Data Units and Precision"). Each structure is a BGNSTR,
STRNAME and ENDSTR group, and references name the structure they place
through SNAME ("GDSII", sections "Record Structure" and "Layers and
References"), so a structure name must be defined once in a library. The
format has no top-cell record and a reader infers the top from the
references ("Convert GDSII to OASIS", section "What survives and what
changes"), which is why exactly one unreferenced structure is required.
"""

import itertools
import mmap
import os
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "gregale"
DBU_M = 1e-9

# Record types
UNITS = 0x03
BGNSTR = 0x05
STRNAME = 0x06
SNAME = 0x12

results = []


def check(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def fail(text):
    print(f"FAIL gds: {text}")
    sys.exit(1)


def real8(data):
    """An 8-byte GDSII real: sign, excess-64 exponent of 16, 56-bit fraction."""
    value = int.from_bytes(data, "big")
    sign = -1.0 if value >> 63 else 1.0
    exponent = (value >> 56) & 0x7F
    return sign * (value & ((1 << 56) - 1)) / float(1 << 56) * 16.0 ** (exponent - 64)


def scan_records(path):
    """The UNITS values, every structure name in order, and the names referenced."""
    units = None
    names = []
    referenced = set()
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            fail(f"{path} does not open with a HEADER record")
        offset = 0
        end = len(data)
        after_bgnstr = False
        while offset + 4 <= end:
            length, kind = struct.unpack_from(">HB", data, offset)
            if length == 0:
                break
            if length < 4 or offset + length > end:
                fail(f"{path}: broken record at byte {offset}")
            if kind == UNITS:
                units = (real8(data[offset + 4:offset + 12]), real8(data[offset + 12:offset + 20]))
            elif kind == STRNAME and after_bgnstr:
                names.append(data[offset + 4:offset + length].rstrip(b"\x00").decode("ascii", "replace"))
            elif kind == SNAME:
                referenced.add(data[offset + 4:offset + length].rstrip(b"\x00").decode("ascii", "replace"))
            after_bgnstr = kind == BGNSTR
            offset += length
    return units, names, referenced


def main():
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is missing; run with $PYTHON_EXE")

    # Taken from the flow's folder, the GDS is 6_final.gds for every release,
    # so the verdict then names the folder too.
    flow_build = Path(os.environ.get("FLOW_BUILD", ROOT / "build/flow"))
    gds = Path(sys.argv[1]) if len(sys.argv) > 1 else flow_build / "6_final.gds"
    ran_on = "" if len(sys.argv) > 1 else f" [{str(gds).removeprefix(f'{ROOT}/')}]"
    if not gds.is_file():
        fail(f"{gds} does not exist")
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
    libraries = {
        "pad": kit / "sg13g2_io/gds/sg13g2_io.gds",
        "SRAM": kit / "sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds",
        "standard": kit / "sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    }
    for name, path in libraries.items():
        if not path.is_file():
            fail(f"the {name} library {path} does not exist")

    # Raw records
    units, names, referenced = scan_records(gds)

    # Top cell and unit as KLayout reads them
    # KLayout refuses a file that defines a name twice, so the top cells then
    # come from the raw records.
    layout = kdb.Layout()
    try:
        layout.read(str(gds))
        tops = [cell.name for cell in layout.top_cells()]
        check("database_unit", abs(layout.dbu - 1e-3) < 1e-12, f"{layout.dbu * 1000:g} nm as read")
    except RuntimeError as error:
        check("read", False, f"KLayout cannot read the file: {str(error).splitlines()[0]}")
        tops = sorted(set(names) - referenced)
    check("top_cell", tops == [TOP], f"top cells {', '.join(tops) or 'none'}, expected {TOP} alone")

    # Units record
    if units is None:
        check("units_record", False, "no UNITS record")
    else:
        check("units_record", abs(units[1] - DBU_M) < 1e-18,
              f"{units[1]:g} m per database unit ({units[0]:g} user units)")

    # Structure names
    counts = {}
    for name in names:
        counts[name] = counts.get(name, 0) + 1
    twice = sorted(name for name, count in counts.items() if count > 1)
    check("structure_names", bool(names) and not twice,
          f"{len(names)} structures, {len(twice)} names defined more than once"
          + (f" ({', '.join(twice[:8])})" if twice else ""))

    # Library cell names against each other
    cells = {}
    for name, path in libraries.items():
        library = kdb.Layout()
        library.read(str(path))
        cells[name] = {cell.name for cell in library.each_cell()}
    clashes = []
    for first, second in itertools.combinations(cells, 2):
        shared = sorted(cells[first] & cells[second])
        if shared:
            clashes.append(f"{first} and {second}: {', '.join(shared[:5])}")
    check("library_names", not clashes,
          ", ".join(f"{len(cells[name])} {name} cells" for name in cells)
          + (f"; shared names {'; '.join(clashes)}" if clashes else "; no name in two libraries"))

    used = {name: sorted(cells[name] & set(counts)) for name in cells}
    print("library cells in the GDS: " + ", ".join(f"{len(used[name])} {name}" for name in cells))

    if all(results):
        print(f"PASS gds: {gds.name} has one top cell {TOP}, a 1 nm unit and no name defined twice{ran_on}")
    else:
        print(f"FAIL gds: {results.count(False)} of {len(results)} checks on {gds.name}{ran_on}")
        sys.exit(1)


if __name__ == "__main__":
    main()
