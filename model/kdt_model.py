"""Reference model of the map engine: the live point multiset, answered by brute force."""

from collections import Counter

LIVE_LIMIT = 768
NEIGHBORS = 5
DIST_SATURATED = 0xFFFFFFFE
DIST_MISSING = 0xFFFFFFFF

OP_NOP = 0
OP_INSERT = 1
OP_DELETE = 2
OP_BOX_DELETE = 3
OP_CELL_SIZE = 4
OP_THRESHOLDS = 5
OP_CLEAR = 6
OP_STATUS = 7

REVISION_BASE = "base"
REVISION_BOX_DELETE = "box-delete"
REVISIONS = (REVISION_BASE, REVISION_BOX_DELETE)

COUNTERS = ("refused_full", "refused_depth", "ignored_cell_size", "ignored_box",
            "unknown_opcode", "delete_miss")


def squared_distance(a, b):
    return sum((p - q) ** 2 for p, q in zip(a, b))


def coordinate_bit(value, bit):
    return ((value & 0xFFFF) >> bit) & 1


def point_of(bits):
    """A point from its 48-bit field: x in [15:0], y in [31:16], z in [47:32], each signed."""
    coordinates = []
    for k in range(3):
        value = (bits >> (16 * k)) & 0xFFFF
        coordinates.append(value - 0x10000 if value & 0x8000 else value)
    return tuple(coordinates)


def box_of(payload):
    """The corners of a box-delete payload: low in [47:0], high in [95:48]."""
    return point_of(payload & (1 << 48) - 1), point_of(payload >> 48 & (1 << 48) - 1)


def inside(point, low, high):
    return all(l <= c <= h for c, l, h in zip(point, low, high))


class KdtModel:

    def __init__(self, revision=REVISION_BASE):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.cell_size = 10
        self.alpha_bal = 11
        self.alpha_del = 8
        self.points = Counter()
        self.inserted_since_clear = False
        self.counters = dict.fromkeys(COUNTERS, 0)

    def tile_of(self, point):
        x, y = point[0], point[1]
        return coordinate_bit(x, self.cell_size) + 2 * coordinate_bit(y, self.cell_size)

    def tile_count(self, tile):
        return sum(n for p, n in self.points.items() if self.tile_of(p) == tile)

    def insert(self, point):
        # The depth limit depends on the tree's shape, so the model leaves it to the caller.
        if self.tile_count(self.tile_of(point)) >= LIVE_LIMIT:
            self.counters["refused_full"] += 1
            return False
        self.points[tuple(point)] += 1
        self.inserted_since_clear = True
        return True

    def delete(self, point):
        point = tuple(point)
        if self.points[point] == 0:
            self.counters["delete_miss"] += 1
            return False
        self.points[point] -= 1
        if self.points[point] == 0:
            del self.points[point]
        return True

    def box_delete(self, low, high):
        """Every live point inside the inclusive box leaves the map; returns how many did.

        The base revision, and a box whose low corner lies above its high corner on some
        axis, delete nothing and count the packet as ignored; None is returned then.
        """
        if self.revision == REVISION_BASE or any(l > h for l, h in zip(low, high)):
            self.counters["ignored_box"] += 1
            return None
        doomed = [p for p in self.points if inside(p, low, high)]
        removed = sum(self.points[p] for p in doomed)
        for p in doomed:
            del self.points[p]
        return removed

    def clear(self):
        self.points.clear()
        self.inserted_since_clear = False

    def set_cell_size(self, cell_size):
        if self.inserted_since_clear:
            self.counters["ignored_cell_size"] += 1
            return False
        self.cell_size = cell_size
        return True

    def update(self, opcode, payload=None):
        if opcode == OP_INSERT:
            return self.insert(payload)
        if opcode == OP_DELETE:
            return self.delete(payload)
        if opcode == OP_BOX_DELETE:
            low, high = payload if payload is not None else (None, None)
            return self.box_delete(low, high) is not None
        if opcode == OP_CELL_SIZE:
            return self.set_cell_size(payload)
        elif opcode == OP_THRESHOLDS:
            self.alpha_bal, self.alpha_del = payload
        elif opcode == OP_CLEAR:
            self.clear()
        elif opcode >= 8:
            self.counters["unknown_opcode"] += 1
        return True

    def search(self, query):
        """Five nearest live points as (point, exact squared distance), nearest first."""
        ranked = sorted((squared_distance(p, query), p)
                        for p, n in self.points.items() for _ in range(n))
        return [(p, d) for d, p in ranked[:NEIGHBORS]]

    def result(self, query):
        """The neighbors as r_data shows them: saturated distances, missing ones last."""
        shown = [(p, min(d, DIST_SATURATED)) for p, d in self.search(query)]
        shown += [((0, 0, 0), DIST_MISSING)] * (NEIGHBORS - len(shown))
        return shown

    def follow_up_distance(self, query, tile):
        """Squared distance from the query to the nearest cell of a tile among the 3x3 around it."""
        size = 1 << self.cell_size
        cell_x = query[0] >> self.cell_size
        cell_y = query[1] >> self.cell_size
        best = None
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                x_cell = cell_x + dx
                y_cell = cell_y + dy
                if (x_cell & 1) + 2 * (y_cell & 1) != tile:
                    continue
                gap_x = max(x_cell * size - query[0], 0, query[0] - (x_cell * size + size - 1))
                gap_y = max(y_cell * size - query[1], 0, query[1] - (y_cell * size + size - 1))
                distance = gap_x ** 2 + gap_y ** 2
                best = distance if best is None else min(best, distance)
        return best
