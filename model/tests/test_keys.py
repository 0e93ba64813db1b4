import pytest

from amo_model import (OP_ADD, STATUS_APPLIED, STATUS_REJECTED, AmoModel,
                       element_address, message_beats)

BASE = 0x1000
LIMIT = 0x1FFF


@pytest.fixture
def model():
    model = AmoModel()
    model.write_key(0, True, 0x3C, BASE, LIMIT)
    model.write_key(2, False, 0x11, 0, (1 << 42) - 1)
    return model


@pytest.mark.parametrize("key_index, key_tag, address, reason", [
    (0, 0x3C, element_address(BASE, 0), ""),
    (0, 0x3C, element_address(LIMIT, 7), ""),
    (0, 0x3C, element_address(BASE - 1, 0), "below_base"),
    (0, 0x3C, element_address(LIMIT + 1, 0), "above_limit"),
    (0, 0x3D, element_address(BASE, 0), "tag"),
    (2, 0x11, element_address(BASE, 0), "invalid_entry"),
    (5, 0x00, element_address(BASE, 0), "invalid_entry"),
    (0, 0x3C, element_address(BASE, 0) | (1 << 48), "bad_address"),
    (0, 0x3C, element_address(BASE, 0) | 1, "bad_address"),
])
def test_check(model, key_index, key_tag, address, reason):
    assert model.check(key_index, key_tag, address) == reason


def test_rejected_elements_leave_the_rest_applied(model):
    addresses = [element_address(BASE, 0), element_address(BASE - 1, 0),
                 element_address(BASE, 1) | 2, element_address(LIMIT, 1)]
    [completion] = model.send(message_beats(OP_ADD, 0, 0x3C, 9, addresses, [1, 2, 3, 4]))
    assert (completion.status, completion.errors) == (STATUS_REJECTED, 2)
    assert model.memory.word(BASE, 0) == 1
    assert model.memory.word(LIMIT, 1) == 4
    assert model.memory.word(BASE - 1, 0) == 0
    assert model.memory.word(BASE, 1) == 0
    assert model.reject_count == 2


def test_all_sixteen_rejected(model):
    addresses = [element_address(BASE, i % 8) for i in range(16)]
    [completion] = model.send(message_beats(OP_ADD, 2, 0x11, 3, addresses, [1] * 16))
    assert (completion.status, completion.errors) == (STATUS_REJECTED, 16)


def test_core_reset_clears_valid_bits_only(model):
    model.reset_core()
    assert model.check(0, 0x3C, element_address(BASE, 0)) == "invalid_entry"
    assert model.keys[0].base == BASE and model.keys[0].tag == 0x3C
    model.write_key(0, True, 0x3C, BASE, LIMIT)
    [completion] = model.send(message_beats(OP_ADD, 0, 0x3C, 1,
                                            [element_address(BASE, 0)], [1]))
    assert completion.status == STATUS_APPLIED
