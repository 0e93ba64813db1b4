import pytest

from amo_model import (OP_ADD, OP_SWAP, STATUS_APPLIED, STATUS_BAD_OPCODE,
                       AmoModel, beats_for, decode_address, element_address,
                       header_data, line_slice, message_beats)


def full_range_model():
    model = AmoModel()
    model.write_key(1, True, 0x5A, 0, (1 << 42) - 1)
    return model


def test_address_fields():
    line, word, bad = decode_address(element_address(0x123_4567_89AB, 5))
    assert (line, word, bad) == (0x123_4567_89AB, 5, False)
    assert decode_address(1 << 48)[2]
    assert decode_address(1 << 63)[2]
    assert decode_address(element_address(7, 1) | 4)[2]


def test_slice_hash_folds_fourteen_groups():
    assert line_slice(0) == 0
    assert line_slice(0b101) == 5
    assert line_slice(0b101 << 39) == 5
    assert line_slice((0b101 << 39) | 0b101) == 0
    assert line_slice((1 << 42) - 1) == 0


@pytest.mark.parametrize("count, beats", [(1, 3), (8, 3), (9, 5), (16, 5)])
def test_beats_per_message(count, beats):
    assert beats_for(count) == beats
    addresses = [element_address(i, 0) for i in range(count)]
    assert len(message_beats(OP_ADD, 1, 0x5A, 1, addresses, [1] * count)) == beats


def test_header_fields_and_reserved_bits():
    model = full_range_model()
    reserved = (1 << 511) | (1 << 30) | (0xFFFF << 48)
    beats = message_beats(OP_ADD, 1, 0x5A, 0xBEEF, [element_address(3, 2)], [9],
                          reserved=reserved)
    assert beats[0][1] ^ header_data(OP_ADD, 1, 1, 0x5A, 0xBEEF) == reserved
    [completion] = model.send(beats)
    assert (completion.msg_id, completion.status, completion.errors) == (0xBEEF, 0, 0)
    assert model.memory.word(3, 2) == 9


def test_beats_without_first_are_dropped_only_between_messages():
    model = full_range_model()
    addresses = [element_address(10 + i, i % 8) for i in range(9)]
    beats = message_beats(OP_ADD, 1, 0x5A, 7, addresses, list(range(1, 10)),
                          first_inside=True)
    done = model.send([(0, 1), (0, 2)] + beats + [(0, 3)])
    assert [c.msg_id for c in done] == [7]
    assert model.drop_count == 3
    assert model.memory.word(18, 0) == 9


def test_lanes_past_the_count_are_ignored():
    model = full_range_model()
    filler = [element_address(99, 0)] * 7
    beats = message_beats(OP_ADD, 1, 0x5A, 1, [element_address(5, 0)], [4],
                          filler=filler)
    model.send(beats)
    assert model.memory.word(5, 0) == 4
    assert 99 not in model.memory.lines


def test_invalid_opcode_applies_nothing():
    model = full_range_model()
    for opcode in (7, 8, 15):
        beats = message_beats(opcode, 1, 0x5A, opcode, [element_address(1, 0)] * 3,
                              [5, 6, 7])
        [completion] = model.send(beats)
        assert (completion.status, completion.errors) == (STATUS_BAD_OPCODE, 3)
    assert model.memory.word(1, 0) == 0
    assert model.reject_count == 0
    assert model.cpl_count == 3


def test_stream_order_on_one_word():
    model = full_range_model()
    word = element_address(42, 3)
    done = model.send(
        message_beats(OP_ADD, 1, 0x5A, 1, [word] * 3, [1, 2, 3])
        + message_beats(OP_SWAP, 1, 0x5A, 2, [word, word], [100, 200])
        + message_beats(OP_ADD, 1, 0x5A, 3, [word], [5]))
    assert [c.msg_id for c in done] == [1, 2, 3]
    assert all(c.status == STATUS_APPLIED for c in done)
    assert model.memory.word(42, 3) == 205


def test_status_counts_open_message():
    model = full_range_model()
    assert model.read(0x08) == 1
    beats = message_beats(OP_ADD, 1, 0x5A, 1, [element_address(1, 0)], [1])
    model.beat(*beats[0])
    assert model.read(0x08) == 2
    model.send(beats[1:])
    assert model.read(0x08) == 1
