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
