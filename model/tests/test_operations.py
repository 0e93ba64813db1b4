import pytest

from amo_model import (MASK64, OP_ADD, OP_AND, OP_MAX, OP_MIN, OP_OR, OP_SWAP,
                       OP_XOR, apply_op, signed64)

MINUS_ONE = MASK64
MOST_NEGATIVE = 1 << 63
MOST_POSITIVE = (1 << 63) - 1


def test_signed_view():
    assert signed64(MINUS_ONE) == -1
    assert signed64(MOST_NEGATIVE) == -(1 << 63)
    assert signed64(MOST_POSITIVE) == (1 << 63) - 1


def test_add_wraps():
    assert apply_op(OP_ADD, MASK64, 2) == 1
    assert apply_op(OP_ADD, MOST_POSITIVE, 1) == MOST_NEGATIVE


@pytest.mark.parametrize("old, operand, smaller", [
    (5, 7, 5),
    (MINUS_ONE, 1, MINUS_ONE),
    (1, MINUS_ONE, MINUS_ONE),
    (MOST_NEGATIVE, MOST_POSITIVE, MOST_NEGATIVE),
    (MINUS_ONE - 4, MINUS_ONE, MINUS_ONE - 4),
])
def test_min_max_are_signed(old, operand, smaller):
    larger = operand if smaller == old else old
    assert apply_op(OP_MIN, old, operand) == smaller
    assert apply_op(OP_MAX, old, operand) == larger


def test_bitwise_and_swap():
    old, operand = 0xF0F0_0000_FFFF_1234, 0x0FF0_1111_0F0F_4321
    assert apply_op(OP_AND, old, operand) == old & operand
    assert apply_op(OP_OR, old, operand) == old | operand
    assert apply_op(OP_XOR, old, operand) == old ^ operand
    assert apply_op(OP_SWAP, old, operand) == operand


def test_invalid_opcode_has_no_operation():
    with pytest.raises(ValueError):
        apply_op(7, 1, 2)
