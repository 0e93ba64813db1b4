import pytest

from amo_model import (CTRL_RESET, ID_VALUE, MASK32, REG_AXI_ERROR_COUNT,
                       REG_CPL_COUNT, REG_CTRL, REG_DROP_COUNT, REG_ID,
                       REG_KEY_BASE_HI, REG_KEY_BASE_LO, REG_KEY_LIMIT_HI,
                       REG_KEY_LIMIT_LO, REG_KEY_TAG, REG_KEY_WRITE,
                       REG_REJECT_COUNT, REG_STATUS, AmoModel)

RESET_VALUES = {
    REG_ID: ID_VALUE, REG_CTRL: CTRL_RESET, REG_STATUS: 1, REG_CPL_COUNT: 0,
    REG_DROP_COUNT: 0, REG_REJECT_COUNT: 0, REG_AXI_ERROR_COUNT: 0,
    REG_KEY_BASE_LO: 0, REG_KEY_BASE_HI: 0, REG_KEY_LIMIT_LO: 0,
    REG_KEY_LIMIT_HI: 0, REG_KEY_TAG: 0, REG_KEY_WRITE: 0,
}

WRITABLE_MASKS = {
    REG_CTRL: 0xFF, REG_KEY_BASE_LO: MASK32, REG_KEY_BASE_HI: 0x3FF,
    REG_KEY_LIMIT_LO: MASK32, REG_KEY_LIMIT_HI: 0x3FF, REG_KEY_TAG: 0x1FF,
}


def test_reset_values():
    model = AmoModel()
    for address, value in RESET_VALUES.items():
        assert model.read(address) == value, hex(address)


@pytest.mark.parametrize("address, mask", WRITABLE_MASKS.items())
def test_read_write_masks(address, mask):
    model = AmoModel()
    model.write(address, MASK32)
    assert model.read(address) == mask
    model.write(address, 0)
    assert model.read(address) == 0


def test_read_only_and_unmapped_ignore_writes():
    model = AmoModel()
    for address in (REG_ID, REG_STATUS, REG_CPL_COUNT, REG_DROP_COUNT,
                    REG_REJECT_COUNT, REG_AXI_ERROR_COUNT, 0x1C, 0x38, 0xFC):
        model.write(address, 0x1234_5678)
    for address, value in RESET_VALUES.items():
        assert model.read(address) == value
    for address in (0x1C, 0x38, 0x3C, 0x80, 0xFC):
        assert model.read(address) == 0


def test_low_address_bits_ignored():
    model = AmoModel()
    model.write(REG_CTRL | 3, 0x55)
    assert model.read(REG_CTRL | 1) == 0x55


def test_key_write_copies_registers():
    model = AmoModel()
    model.write_key(17, True, 0xA5, 0x3_0000_0001, 0x3_FFFF_FFFF)
    key = model.keys[17]
    assert (key.valid, key.tag, key.base, key.limit) == (True, 0xA5, 0x3_0000_0001,
                                                         0x3_FFFF_FFFF)
    assert model.read(REG_KEY_WRITE) == 0


def test_core_reset_returns_registers():
    model = AmoModel()
    model.write(REG_CTRL, 3)
    model.write(REG_KEY_TAG, 0x1FF)
    model.beat(0, 0)
    model.count_axi_response(2)
    model.reset_core()
    for address, value in RESET_VALUES.items():
        assert model.read(address) == value


def test_counter_wraps():
    model = AmoModel()
    model.drop_count = MASK32
    model.beat(0, 0)
    assert model.read(REG_DROP_COUNT) == 0
