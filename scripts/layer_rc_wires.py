# Routed length per layer and via count of every routed net, for layer_rc_fit.py
#   LAYER_RC_DB=FILE LAYER_RC_TABLE=FILE openroad -python -no_init -exit scripts/layer_rc_wires.py

import os
import sys

import odb


def fail(text):
    print(f"FAIL layer_rc: {text}")
    sys.stdout.flush()
    os._exit(1)


database_path = os.environ.get("LAYER_RC_DB", "")
table_path = os.environ.get("LAYER_RC_TABLE", "")
if not table_path:
    fail("LAYER_RC_TABLE is not set")
if not os.path.isfile(database_path):
    fail(f"database '{database_path}' does not exist")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{database_path} holds no block")
block = chip.getBlock()
micron = float(block.getDbUnitsPerMicron())

# Macro footprints
macros = []
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK":
        box = inst.getBBox()
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def over_macros(x1, y1, x2, y2):
    length = 0
    for x_min, y_min, x_max, y_max in macros:
        if y1 == y2 and y_min <= y1 <= y_max:
            length += max(0, min(max(x1, x2), x_max) - max(min(x1, x2), x_min))
        elif x1 == x2 and x_min <= x1 <= x_max:
            length += max(0, min(max(y1, y2), y_max) - max(min(y1, y2), y_min))
    return length


def cut_layer(via):
    for box in via.getBoxes():
        if box.getTechLayer().getType() == "CUT":
            return box.getTechLayer().getName(), 1
    return None, 0


# Walk each wire
# Every opcode that starts a path resets the point, so a segment is only
# counted between two points of one path on one layer. Patch rectangles
# (RECT) carry no length.
decoder = odb.dbWireDecoder()
rows = []
columns = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    counts = {}
    rules = 0
    layer = None
    point = None
    points = {}
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            point = points.get(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()[:2]
            else:
                x, y = decoder.getPoint_ext()[:2]
            if point is not None and layer is not None:
                name = layer.getName()
                length = abs(x - point[0]) + abs(y - point[1])
                counts["length " + name] = counts.get("length " + name, 0) + length
                covered = over_macros(point[0], point[1], x, y)
                if covered:
                    counts["over " + name] = counts.get("over " + name, 0) + covered
            point = (x, y)
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            name, cuts = cut_layer(via)
            if name is None:
                fail(f"via {via.getName()} of net {net.getName()} has no cut")
            counts["vias " + name] = counts.get("vias " + name, 0) + cuts
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer is not None and layer.getName() == bottom.getName() else bottom
            if point is not None:
                points[decoder.getJunctionId()] = point
        elif opcode == odb.dbWireDecoder.RULE:
            rules += 1
    columns.update(counts)
    rows.append((net.getName(), net.getSigType(), rules, counts))

# Table
columns = sorted(columns)
with open(table_path, "w") as table:
    table.write(f"# block {block.getName()} database {os.path.abspath(database_path)} macros {len(macros)}\n")
    table.write("\t".join(["net", "type", "rules"] + columns) + "\n")
    for name, kind, rules, counts in rows:
        values = []
        for column in columns:
            value = counts.get(column, 0)
            values.append(str(value) if column.startswith("vias") else f"{value / micron:.4f}")
        table.write("\t".join([name, kind, str(rules)] + values) + "\n")
print(f"layer_rc: {len(rows)} routed nets, {len(macros)} macros, table {table_path}")
