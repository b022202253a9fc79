#!/usr/bin/env python3
"""Layer and via RC for global-route estimates, fitted to an extraction.

Usage: scripts/layer_rc_fit.py DATABASE SPEF [SPEF ...]

Each SPEF is DATABASE extracted by flow/extract.tcl, and its file name
names a corner of flow/setup.tcl. Scratch goes to $LAYER_RC_DIR (default
build/layer_rc).
"""

import os
import re
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
SETUP = ROOT / "flow/setup.tcl"

# A layer's over-macro length gets a capacitance of its own where it is at
# least this share of the layer's length. Pin access into the macros' edge
# pins (under 0.1% on Metal2) stays with the layer.
OVER_MACRO_SHARE = 0.01


def fail(text):
    print(f"FAIL layer_rc: {text}")
    sys.exit(1)


# Values in flow/setup.tcl
def setup_values():
    text = SETUP.read_text()
    block = re.search(r"foreach \{layer resistance capacitance\} \{(.*?)\}", text, re.S)
    vias = re.search(r"foreach via \{([^}]*)\}\s*\{(.*?)\n  \}", text, re.S)
    if not block or not vias:
        fail(f"{SETUP} has no layer or via RC loop")
    layers = {}
    for line in block.group(1).strip().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"{SETUP}: layer RC line '{line.strip()}' is not 'layer resistance capacitance'")
        layers[fields[0]] = (float(fields[1]), float(fields[2]))
    factors = dict(re.findall(r"-layer \$layer -corner (\w+) .*?\$capacitance \* ([0-9.]+)", text))
    via_values = set(re.findall(r"-via \$via -corner \w+ -resistance (\S+)", vias.group(2)))
    if not layers or not factors or len(via_values) != 1:
        fail(f"{SETUP}: layer values, corner factors or one via resistance not found")
    via_resistance = float(via_values.pop())
    return layers, {corner: float(factor) for corner, factor in factors.items()}, {via: via_resistance for via in vias.group(1).split()}


# Platform values for the layers that setup.tcl leaves to them
def platform_values():
    path = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/setRC.tcl"
    if not path.is_file():
        return {}
    found = re.findall(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", path.read_text(), re.M)
    return {layer: (float(resistance), float(capacitance)) for layer, resistance, capacitance in found}


# Routed wires, through OpenROAD
def read_wires(database, scratch):
    table = scratch / "wires.tsv"
    table.unlink(missing_ok=True)
    environment = dict(os.environ, LAYER_RC_DB=str(database), LAYER_RC_TABLE=str(table))
    command = [os.environ.get("OPENROAD", "openroad"), "-python", "-no_init", "-threads", "4", "-exit",
               str(ROOT / "scripts/layer_rc_wires.py")]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not run ({error})")
    (scratch / "wires.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith(("FAIL", "layer_rc:")):
            print(line)
    if result.returncode != 0 or not table.is_file():
        fail(f"reading the wires of {database} failed (exit {result.returncode}, log {scratch / 'wires.log'})")

    lines = table.read_text().splitlines()
    header = re.match(r"# block (\S+) ", lines[0])
    if not header or len(lines) < 2:
        fail(f"{table} has no header")
    columns = lines[1].split("\t")
    nets = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{table}: line '{line[:60]}' has {len(fields)} fields, not {len(columns)}")
        nets[unescape(fields[0])] = {
            "type": fields[1],
            "rules": int(fields[2]),
            **{column: float(value) for column, value in zip(columns[3:], fields[3:])},
        }
    return header.group(1), nets


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Extracted totals
# OpenRCX writes PIN_CAP NONE, so a net's *D_NET total is its wire
# capacitance to ground plus its coupling, each coupling counted whole, as
# the global-route estimate has no coupling of its own. Resistance is the
# sum of every *RES entry, the whole RC tree, which is what the estimate's
# own tree adds up to as length times layer R plus vias.
UNITS = {"PF": 1.0, "FF": 1e-3, "OHM": 1e-3, "KOHM": 1.0}


def read_spef(path):
    design = None
    units = {}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*DESIGN":
                design = fields[1].strip('"')
            elif keyword in ("*C_UNIT", "*R_UNIT"):
                if fields[2] not in UNITS:
                    fail(f"{path}:{number}: unit '{fields[2]}' is not known")
                units[keyword] = float(fields[1]) * UNITS[fields[2]]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
            elif keyword == "*D_NET":
                if len(units) != 2:
                    fail(f"{path}: *D_NET before *C_UNIT and *R_UNIT")
                name = names.get(fields[1], fields[1])
                net = nets[unescape(name)] = [float(fields[2]) * units["*C_UNIT"], 0.0]
                section = "net"
            elif keyword in ("*CONN", "*CAP"):
                section = keyword
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                net = None
                section = None
            elif section == "map":
                if len(fields) != 2:
                    fail(f"{path}:{number}: name map line '{line.strip()}' not parsed")
                names[keyword] = fields[1]
            elif section == "res":
                if len(fields) != 4:
                    fail(f"{path}:{number}: resistor line '{line.strip()}' not parsed")
                net[1] += float(fields[3]) * units["*R_UNIT"]
            elif section in ("*CONN", "*CAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS") or keyword.startswith("*"):
                continue
            else:
                fail(f"{path}:{number}: line '{line.strip()[:60]}' not parsed")
    if design is None or not nets:
        fail(f"{path} has no *DESIGN or no *D_NET")
    return design, nets


def corner_of(path, factors):
    found = [corner for corner in factors if re.search(rf"(^|[_.\-]){corner}([_.\-]|$)", path.name)]
    if len(found) != 1:
        fail(f"{path.name} names no single corner of {sorted(factors)}")
    return found[0]


# Fit
def fit(matrix, values):
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, values, rcond=None)
    if rank < matrix.shape[1]:
        fail(f"the fit has rank {rank} for {matrix.shape[1]} unknowns")
    residual = values - matrix @ solution
    r_squared = 1.0 - (residual @ residual) / numpy.sum((values - values.mean()) ** 2)
    return solution, residual, r_squared


def spread(residual, values):
    relative = numpy.abs(residual) / values
    return f"median |residual| {numpy.median(relative) * 100:.1f}%, 95th percentile {numpy.percentile(relative, 95) * 100:.1f}%"


def difference(fitted, used):
    return f"{(fitted - used) / used * 100:+.1f}%" if used else "-"


def main():
    if len(sys.argv) < 3:
        fail("usage: scripts/layer_rc_fit.py DATABASE SPEF [SPEF ...]")
    database = Path(sys.argv[1])
    spefs = [Path(argument) for argument in sys.argv[2:]]
    for path in [database] + spefs:
        if not path.is_file():
            fail(f"{path} does not exist")
    layers, factors, vias = setup_values()
    corners = [corner_of(spef, factors) for spef in spefs]
    platform = platform_values()
    scratch = Path(os.environ.get("LAYER_RC_DIR", ROOT / "build/layer_rc"))
    scratch.mkdir(parents=True, exist_ok=True)

    block, wires = read_wires(database, scratch)
    length_columns = sorted({column for net in wires.values() for column in net if column.startswith("length ")})
    via_columns = sorted({column for net in wires.values() for column in net if column.startswith("vias ")})

    # Nets in the fit
    # The fit takes signal nets only, as the values serve data paths. Clock
    # nets are compared with it afterwards, since the tree's upper nets are
    # routed with the clock tree's non-default rule at double spacing. A
    # signal net with a rule would be left out for the same reason.
    signal = [name for name, net in wires.items()
              if net["type"] == "SIGNAL" and net["rules"] == 0 and sum(net[c] for c in length_columns) > 0]
    clocks = [name for name, net in wires.items()
              if net["type"] == "CLOCK" and sum(net[c] for c in length_columns) > 0]
    if not signal:
        fail(f"{database} has no routed signal net")

    # Capacitance columns, a layer's over-macro length apart where it counts
    totals = {column: sum(wires[name].get(column, 0.0) for name in signal) for column in length_columns}
    split = [column.split()[1] for column in length_columns
             if sum(wires[name].get("over " + column.split()[1], 0.0) for name in signal)
             >= OVER_MACRO_SHARE * totals[column]]

    def capacitance_row(net):
        row = []
        for column in length_columns:
            layer = column.split()[1]
            if layer in split:
                over = net.get("over " + layer, 0.0)
                row += [net[column] - over, over]
            else:
                row.append(net[column])
        return row

    capacitance_names = []
    for column in length_columns:
        layer = column.split()[1]
        capacitance_names += [layer, f"{layer} over macros"] if layer in split else [layer]
    capacitance_matrix = numpy.array([capacitance_row(wires[name]) for name in signal])
    resistance_matrix = numpy.array([[wires[name][column] for column in length_columns + via_columns] for name in signal])
    clock_matrix = numpy.array([capacitance_row(wires[name]) for name in clocks]) if clocks else None

    print(f"layer_rc: database {database}, block {block}")
    print(f"layer_rc: {len(signal)} signal nets in the fit, {len(clocks)} clock nets apart, "
          f"{len(wires) - len(signal) - len(clocks)} other routed nets left out")
    if split:
        print(f"layer_rc: over-macro length apart on {', '.join(split)} "
              f"(setup.tcl's value is compared with the length away from the macros)")

    nominal = {}
    for spef, corner in zip(spefs, corners):
        factor = factors[corner]
        design, extracted = read_spef(spef)
        if design != block:
            fail(f"{spef} is of design {design}, the database's block is {block}")
        missing = [name for name in signal + clocks if name not in extracted]
        if missing:
            fail(f"{spef} lacks {len(missing)} of the database's {len(signal) + len(clocks)} routed nets "
                 f"(first {', '.join(missing[:3])})")

        capacitance = numpy.array([extracted[name][0] for name in signal]) / factor
        resistance = numpy.array([extracted[name][1] for name in signal])
        capacitance_fit, capacitance_residual, capacitance_r2 = fit(capacitance_matrix, capacitance)
        resistance_fit, resistance_residual, resistance_r2 = fit(resistance_matrix, resistance)
        fitted_c = dict(zip(capacitance_names, capacitance_fit))
        fitted_r = dict(zip([c.split()[1] for c in length_columns + via_columns], resistance_fit))
        nominal[corner] = capacitance.sum()

        print()
        print(f"{corner}: {spef}")
        print(f"  capacitance divided by {factor} ({corner} in setup.tcl), so nominal")
        print(f"  {'layer':<20} {'R fit':>10} {'R used':>10} {'diff':>8}   {'C fit':>10} {'C used':>10} {'diff':>8}")
        for column in length_columns:
            layer = column.split()[1]
            used_r, used_c = layers.get(layer, platform.get(layer, (0.0, 0.0)))
            source = "" if layer in layers else " (platform)" if layer in platform else " (none)"
            print(f"  {layer + source:<20} {fitted_r[layer]:10.3e} {used_r:10.3e} {difference(fitted_r[layer], used_r):>8}"
                  f"   {fitted_c[layer]:10.3e} {used_c:10.3e} {difference(fitted_c[layer], used_c):>8}")
            if layer in split:
                over = fitted_c[f"{layer} over macros"]
                print(f"  {layer + ' over macros':<20} {'':>10} {'':>10} {'':>8}   {over:10.3e} {used_c:10.3e} {difference(over, used_c):>8}")
        for column in via_columns:
            via = column.split()[1]
            used = vias.get(via, 0.0)
            print(f"  {via:<20} {fitted_r[via]:10.3e} {used:10.3e} {difference(fitted_r[via], used):>8}")
        print(f"  units kohm/um and pF/um, vias kohm")
        print(f"  C fit: R^2 {capacitance_r2:.4f}, {spread(capacitance_residual, capacitance)}")
        print(f"  R fit: R^2 {resistance_r2:.4f}, {spread(resistance_residual, resistance)}")

        # Totals with the values in use
        # What the estimate would give on the routed lengths, with
        # setup.tcl's value for a layer over the macros too.
        used_c = numpy.array([layers.get(name.split()[0], platform.get(name.split()[0], (0.0, 0.0)))[1]
                              for name in capacitance_names])
        used_r = numpy.array([layers.get(c.split()[1], platform.get(c.split()[1], (0.0, 0.0)))[0] for c in length_columns]
                             + [vias.get(c.split()[1], 0.0) for c in via_columns])
        long_nets = capacitance_matrix.sum(axis=1) >= 1000.0
        print(f"  setup.tcl values on the routed lengths, against extraction: "
              f"C {(capacitance_matrix @ used_c).sum() / capacitance.sum():.3f}, "
              f"R {(resistance_matrix @ used_r).sum() / resistance.sum():.3f} over all signal nets; "
              f"C {(capacitance_matrix[long_nets] @ used_c).sum() / capacitance[long_nets].sum():.3f} "
              f"over the {int(long_nets.sum())} of 1 mm or more")
        if clock_matrix is not None:
            clock_capacitance = numpy.array([extracted[name][0] for name in clocks]) / factor
            print(f"  clock nets: extracted C {clock_capacitance.sum():.4f} pF nominal, "
                  f"the fit gives {(clock_matrix @ capacitance_fit).sum():.4f} pF")

    # Corner scaling
    # Every SPEF comes from one extraction, so their nominal totals agree
    # when each holds exactly its corner's factor of setup.tcl.
    if len(nominal) > 1:
        first = next(iter(nominal))
        print()
        for corner, total in nominal.items():
            print(f"layer_rc: nominal signal C from {corner} {total:.4f} pF, {total / nominal[first]:.4f} of {first}'s")


if __name__ == "__main__":
    main()
