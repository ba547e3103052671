import random

import pytest

import model
import oracle


@pytest.mark.parametrize("op, a, b, expected", [
    (0, 1234, 999, 1234),
    (0, 0, 65535, 0),
    (1, 300, 210, 510),
    (1, 65000, 535, 65535),
    (1, 65000, 536, 65535),
    (1, 65535, 65535, 65535),
    (1, 65534, 1, 65535),
    (2, 500, 200, 300),
    (2, 200, 500, 0),
    (2, 7, 7, 0),
    (2, 0, 65535, 0),
    (3, 500, 200, 300),
    (3, 200, 500, 300),
    (3, 0, 65535, 65535),
    (4, 9, 3, 3),
    (4, 3, 9, 3),
    (5, 9, 3, 9),
    (5, 3, 9, 9),
    (6, 100, 200, 0),
    (7, 65535, 65535, 0),
])
def test_operation_by_hand(op, a, b, expected):
    assert model.compound(op, a, b) == expected


def test_operations_on_field_ranges():
    generator = random.Random(31)
    for _ in range(3000):
        op = generator.randrange(8)
        a = generator.randrange(1 << generator.choice([4, 8, 9, 14, 16]))
        b = generator.randrange(1 << generator.choice([4, 8, 9, 14, 16]))
        assert model.compound(op, a, b) == oracle.compound_value(op, a, b), (op, a, b)
