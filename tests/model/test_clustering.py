import numpy as np
import pytest

import ofe_model as model


def fails(check, *arguments):
    with pytest.raises(AssertionError):
        check(*arguments)


def grid(cells):
    outlying = np.zeros(model.FEATURES, dtype=bool)
    flow_x = np.zeros(model.FEATURES, dtype=np.int64)
    flow_y = np.zeros(model.FEATURES, dtype=np.int64)
    for i, j in cells:
        n = model.GRID_COLUMNS * j + i
        outlying[n] = True
        flow_x[n] = 10 * i + 1
        flow_y[n] = -(j + 1)
    return outlying, flow_x, flow_y


def box_of(cells, index):
    columns = [i for i, _ in cells]
    rows = [j for _, j in cells]
    return model.Box(index, min(columns), max(columns), min(rows), max(rows), len(cells),
                     sum(10 * i + 1 for i, _ in cells), sum(-(j + 1) for _, j in cells))


def check_boxes(cells, expected_boxes, expected_overflow):
    boxes, overflow = model.cluster(*grid(cells))
    assert boxes == expected_boxes
    assert overflow == expected_overflow


U_SHAPE = [(10, 3), (14, 3), (10, 4), (14, 4), (10, 5), (11, 5), (12, 5), (13, 5), (14, 5)]


def test_u_shape_merges():
    # the arms open boxes 0 and 1; the bottom row meets arm 1 from the left and merges it into box 0
    check_boxes(U_SHAPE, [box_of(U_SHAPE, 0)], False)


def test_u_shape_wrong_expectation_fails():
    wrong = box_of(U_SHAPE, 0)
    wrong.cells += 1
    fails(check_boxes, U_SHAPE, [wrong], False)
    fails(check_boxes, U_SHAPE, [box_of(U_SHAPE[:4], 0), box_of(U_SHAPE[4:], 1)], False)


def test_freed_entry_is_reused():
    # after the merge entry 1 is free again and the next separate cell opens it
    later = [(40, 8)]
    check_boxes(U_SHAPE + later, [box_of(U_SHAPE, 0), box_of(later, 1)], False)


def test_labels_rewritten_after_merge():
    # row 1 merges box 1 into box 0 at column 2; column 3 still holds label 1 from row 0 and must read 0
    cells = [(0, 0), (2, 0), (3, 0), (0, 1), (1, 1), (2, 1), (3, 1), (3, 2)]
    check_boxes(cells, [box_of(cells, 0)], False)


def test_left_label_higher_than_above():
    # (0, 1) opens box 2 beside box 0 above (1, 1); the merge keeps the lower index
    cells = [(1, 0), (3, 0), (0, 1), (1, 1), (2, 1), (3, 1)]
    check_boxes(cells, [box_of(cells, 0)], False)


def test_chain_of_merges_frees_entries_in_order():
    top = [(2 * k, 0) for k in range(5)]
    bottom = [(k, 1) for k in range(9)]
    separate = [(30, 4), (40, 4), (50, 4)]
    cells = top + bottom + separate
    expected = [box_of(top + bottom, 0), box_of([(30, 4)], 1), box_of([(40, 4)], 2), box_of([(50, 4)], 3)]
    check_boxes(cells, expected, False)


def test_overflow_joins_nearest_box():
    # 33 separate cells in row 0; the 33rd, at column 64, joins box 31 at column 62
    cells = [(2 * k, 0) for k in range(33)]
    expected = [box_of([(2 * k, 0)], k) for k in range(31)] + [box_of([(62, 0), (64, 0)], 31)]
    check_boxes(cells, expected, True)
    fails(check_boxes, cells, expected, False)


def test_overflow_tie_takes_lowest_index():
    # (1, 2) is three cells from box 0 at (0, 0) and from box 1 at (2, 0)
    first = [(2 * k, 0) for k in range(32)]
    cells = first + [(1, 2)]
    expected = [box_of([(0, 0), (1, 2)], 0)] + [box_of([(2 * k, 0)], k) for k in range(1, 32)]
    check_boxes(cells, expected, True)


def test_overflow_distance_to_bounding_box():
    # (3, 12) is 5 from box 0's bounding box (column 0, rows 0 to 10) but 10 from its centre,
    # and 7 from box 31 at (9, 11), so the bounding box decides
    column = [(0, j) for j in range(11)]
    singles = [(4 + 2 * k, 0) for k in range(30)]
    last = (9, 11)
    cells = column + singles + [last, (3, 12)]
    expected = [box_of(column + [(3, 12)], 0)] + [box_of([cell], k + 1) for k, cell in enumerate(singles)] + [box_of([last], 31)]
    check_boxes(cells, expected, True)


def test_summary_and_box_records_of_frame():
    boxes, overflow = model.cluster(*grid(U_SHAPE))
    records = [word for box in boxes for word in model.encode_box(box)]
    assert len(records) == 2
    assert records[0] >> 62 == 0b10 and records[1] >> 62 == 0b11
    assert model.encode_summary(len(boxes), overflow, False, 3) == 1 << 62 | 3 << 16 | 1
