import random

import model
import oracle


def run_sort(pts, positions=None):
    positions = positions or [0] * 8
    return list(model.muon_sort(list(zip(pts, positions))))


def test_distinct_pt_descending():
    pts = [10, 200, 30, 40, 250, 5, 60, 1]
    assert run_sort(pts) == [4, 1, 6, 3, 2, 0, 5, 7]


def test_all_equal_keeps_candidate_order():
    assert run_sort([77] * 8) == list(range(8))
    assert run_sort([0] * 8) == list(range(8))


def test_ties_keep_lower_candidate_first():
    pts = [50, 90, 50, 90, 10, 50, 90, 10]
    assert run_sort(pts) == [1, 3, 6, 0, 2, 5, 4, 7]


def test_ascending_input_reversed_with_tie_order():
    pts = [1, 2, 3, 4, 4, 5, 6, 6]
    assert run_sort(pts) == [6, 7, 5, 3, 4, 2, 1, 0]


def test_position_does_not_order():
    pts = [20, 20, 20, 20, 20, 20, 20, 20]
    positions = [15, 14, 13, 12, 11, 10, 9, 8]
    assert run_sort(pts, positions) == list(range(8))


def test_full_range_pt():
    pts = [0, 255, 128, 127, 255, 0, 1, 254]
    assert run_sort(pts) == [1, 4, 7, 2, 3, 6, 0, 5]


def test_random_against_stable_sort():
    generator = random.Random(11)
    for _ in range(2000):
        spread = generator.choice([2, 4, 16, 256])
        candidates = [(generator.randrange(spread), generator.randrange(16)) for _ in range(8)]
        assert list(model.muon_sort(candidates)) == oracle.sort_order(candidates), candidates


def test_result_is_a_permutation():
    generator = random.Random(12)
    for _ in range(200):
        candidates = [(generator.randrange(4), 0) for _ in range(8)]
        assert sorted(model.muon_sort(candidates)) == list(range(8))
