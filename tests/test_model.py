import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "model"))

import kdt_model
from kdt_model import KdtModel

CASES = pathlib.Path(__file__).resolve().parent / "cases"


def run_case(name):
    model = KdtModel()
    answers = []
    for line in (CASES / name).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        point = tuple(int(w) for w in words[1:4])
        if words[0] == "insert":
            model.insert(point)
        elif words[0] == "delete":
            model.delete(point)
        else:
            answers.append(model.result(point))
    return model, answers


def test_interface_example_follow_up_distances():
    model = KdtModel()
    query = (1000, 5, 0)
    assert model.tile_of(query) == 0
    assert model.follow_up_distance(query, 1) == 24 ** 2
    assert model.follow_up_distance(query, 2) == 36
    assert model.follow_up_distance(query, 3) == 612


def test_tile_of_uses_cell_parity():
    model = KdtModel()
    assert model.tile_of((1023, 0, 0)) == 0
    assert model.tile_of((1024, 0, 0)) == 1
    assert model.tile_of((0, -1, 0)) == 2
    assert model.tile_of((-1024, -1025, 0)) == 1
    assert model.tile_of((30000, 30000, 0)) == 3
    assert model.tile_of((-32000, -32000, 0)) == 0


def test_far_query_saturates():
    model, answers = run_case("far_query.txt")
    assert [d for _, d in answers[0]] == [0xFFFFFFFE] * 5
    exact = [d for _, d in model.search((-32000, -32000, 0))]
    assert exact[0] == 61999 ** 2 + 61999 ** 2
    assert {p for p, _ in answers[0]} <= {(29999, 29999, 0), (29999, 30000, 0), (30000, 29999, 0),
                                          (30000, 30000, 0), (30001, 30000, 0), (30000, 30001, 0)}


def test_fewer_than_five_are_missing_last():
    model = KdtModel()
    model.insert((3, 4, 0))
    model.insert((1, 0, 0))
    assert model.result((0, 0, 0)) == [
        ((1, 0, 0), 1),
        ((3, 4, 0), 25),
        ((0, 0, 0), 0xFFFFFFFF),
        ((0, 0, 0), 0xFFFFFFFF),
        ((0, 0, 0), 0xFFFFFFFF),
    ]


def test_duplicates_are_separate_and_delete_removes_one():
    model = KdtModel()
    for _ in range(3):
        model.insert((7, 7, 7))
    assert [d for _, d in model.result((7, 7, 7))][:4] == [0, 0, 0, 0xFFFFFFFF]
    assert model.delete((7, 7, 7))
    assert model.points[(7, 7, 7)] == 2
    assert not model.delete((8, 8, 8))
    assert model.counters["delete_miss"] == 1


def test_capacity_per_tile():
    model = KdtModel()
    for i in range(kdt_model.LIVE_LIMIT):
        assert model.insert((i % 512, i // 512, 0))
    assert not model.insert((5, 5, 5))
    assert model.counters["refused_full"] == 1
    assert model.insert((1024, 0, 0))


def test_cell_size_only_when_empty():
    model = KdtModel()
    assert model.update(kdt_model.OP_CELL_SIZE, 8)
    assert model.tile_of((256, 0, 0)) == 1
    model.insert((1, 1, 1))
    model.delete((1, 1, 1))
    assert not model.update(kdt_model.OP_CELL_SIZE, 10)
    assert model.counters["ignored_cell_size"] == 1
    model.update(kdt_model.OP_CLEAR)
    assert model.update(kdt_model.OP_CELL_SIZE, 10)


def test_other_opcodes_are_counted():
    model = KdtModel()
    model.update(kdt_model.OP_BOX_DELETE)
    model.update(9)
    model.update(kdt_model.OP_NOP)
    assert model.counters["ignored_box"] == 1
    assert model.counters["unknown_opcode"] == 1


def test_equal_distances_any_order():
    model = KdtModel()
    for p in [(5, 0, 0), (-5, 0, 0), (0, 5, 0), (0, -5, 0), (0, 0, 5), (0, 0, -5)]:
        model.insert(p)
    assert [d for _, d in model.result((0, 0, 0))] == [25] * 5


# Box delete

EVERYWHERE = ((-32768, -32768, -32768), (32767, 32767, 32767))


def box_model(points=()):
    model = KdtModel(kdt_model.REVISION_BOX_DELETE)
    for p in points:
        assert model.insert(p)
    return model


def cell_corners():
    """One point in each tile at c = 10, with a copy of the first."""
    return [(100, 100, 0), (100, 100, 0), (1100, 100, 0), (100, 1100, 0), (1100, 1100, 0)]


def test_box_word_corners_are_signed_fields():
    low = (-5 & 0xFFFF) | (7 << 16) | ((-32768 & 0xFFFF) << 32)
    high = 300 | ((-1 & 0xFFFF) << 16) | (32767 << 32)
    assert kdt_model.box_of(low | high << 48) == ((-5, 7, -32768), (300, -1, 32767))


def test_unknown_revision_is_refused():
    try:
        KdtModel("box")
    except ValueError:
        return
    raise AssertionError("a revision name that does not exist was taken")


def test_base_revision_ignores_a_box():
    model = KdtModel()
    for p in cell_corners():
        model.insert(p)
    assert not model.update(kdt_model.OP_BOX_DELETE, EVERYWHERE)
    assert sum(model.points.values()) == 5
    assert model.counters["ignored_box"] == 1


def test_box_over_everything_empties_every_tile():
    model = box_model(cell_corners())
    assert model.update(kdt_model.OP_BOX_DELETE, EVERYWHERE)
    assert all(model.tile_count(t) == 0 for t in range(4))
    assert model.result((0, 0, 0)) == [((0, 0, 0), 0xFFFFFFFF)] * 5
    assert model.counters["ignored_box"] == 0
    assert model.counters["delete_miss"] == 0


def test_box_over_part_crosses_cells():
    model = box_model(cell_corners() + [(1100, 3100, 0)])
    assert model.box_delete((0, 0, 0), (1200, 1200, 0)) == 5
    assert [t for t in range(4) if model.tile_count(t)] == [3]
    assert model.search((0, 0, 0)) == [((1100, 3100, 0), 1100 ** 2 + 3100 ** 2)]


def test_box_over_nothing_changes_nothing():
    model = box_model(cell_corners())
    assert model.box_delete((2000, 2000, -10), (3000, 3000, 10)) == 0
    assert sum(model.points.values()) == 5
    assert all(n == 0 for n in model.counters.values())


def test_empty_box_is_ignored_and_counted():
    model = box_model(cell_corners())
    assert not model.update(kdt_model.OP_BOX_DELETE, ((0, 0, 1), (2000, 2000, 0)))
    assert sum(model.points.values()) == 5
    assert model.counters["ignored_box"] == 1
    assert model.box_delete((100, 100, 0), (100, 100, 0)) == 2
    assert model.counters["ignored_box"] == 1


def test_box_edges_are_inclusive():
    low = (-10, 20, -30)
    high = (10, 40, -20)
    on_faces = [low, high, (-10, 40, -25), (10, 20, -20), (0, 30, -30)]
    outside = [(-11, 30, -25), (11, 30, -25), (0, 19, -25), (0, 41, -25), (0, 30, -31),
               (0, 30, -19)]
    model = box_model(on_faces + outside)
    assert model.box_delete(low, high) == len(on_faces)
    assert sorted(model.points) == sorted(outside)


def test_inserts_after_a_box_stay():
    model = box_model(cell_corners())
    model.box_delete((0, 0, -1), (2047, 2047, 1))
    assert model.insert((100, 100, 0))
    assert model.insert((1500, 1500, 1))
    assert model.search((100, 100, 0)) == [((100, 100, 0), 0),
                                          ((1500, 1500, 1), 2 * 1400 ** 2 + 1)]
    assert model.delete((100, 100, 0))
    assert not model.delete((100, 100, 0))
    assert model.counters["delete_miss"] == 1


def test_box_frees_live_capacity():
    model = box_model((i % 512, i // 512, 0) for i in range(kdt_model.LIVE_LIMIT))
    assert not model.insert((5, 5, 5))
    assert model.box_delete((0, 0, 0), (9, 0, 0)) == 10
    assert model.insert((5, 5, 5))
    assert model.counters["refused_full"] == 1


def test_box_then_clear():
    model = box_model(cell_corners())
    model.update(kdt_model.OP_BOX_DELETE, EVERYWHERE)
    assert not model.update(kdt_model.OP_CELL_SIZE, 8)
    model.update(kdt_model.OP_CLEAR)
    assert model.update(kdt_model.OP_CELL_SIZE, 8)
    assert model.box_delete(*EVERYWHERE) == 0
    assert model.counters["ignored_cell_size"] == 1
    assert model.counters["ignored_box"] == 0
