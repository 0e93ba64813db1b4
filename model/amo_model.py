from dataclasses import dataclass, field

MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
LINE_MASK = (1 << 42) - 1

OP_ADD, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR, OP_SWAP = range(7)
OPCODE_NAMES = ("add", "min", "max", "and", "or", "xor", "swap")

STATUS_APPLIED = 0
STATUS_REJECTED = 1
STATUS_BAD_OPCODE = 2

REG_ID = 0x00
REG_CTRL = 0x04
REG_STATUS = 0x08
REG_CPL_COUNT = 0x0C
REG_DROP_COUNT = 0x10
REG_REJECT_COUNT = 0x14
REG_AXI_ERROR_COUNT = 0x18
REG_KEY_BASE_LO = 0x20
REG_KEY_BASE_HI = 0x24
REG_KEY_LIMIT_LO = 0x28
REG_KEY_LIMIT_HI = 0x2C
REG_KEY_TAG = 0x30
REG_KEY_WRITE = 0x34

ID_VALUE = 0x414D_0001
CTRL_RESET = 0x10
KEY_ENTRIES = 32
MAX_OPEN = 64


def signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def apply_op(opcode, old, operand):
    old &= MASK64
    operand &= MASK64
    if opcode == OP_ADD:
        return (old + operand) & MASK64
    if opcode == OP_MIN:
        return old if signed64(old) <= signed64(operand) else operand
    if opcode == OP_MAX:
        return old if signed64(old) >= signed64(operand) else operand
    if opcode == OP_AND:
        return old & operand
    if opcode == OP_OR:
        return old | operand
    if opcode == OP_XOR:
        return old ^ operand
    if opcode == OP_SWAP:
        return operand
    raise ValueError(f"opcode {opcode} has no operation")


def line_slice(line):
    result = 0
    for group in range(14):
        result ^= (line >> (3 * group)) & 7
    return result


def decode_address(address):
    address &= MASK64
    line = (address >> 6) & LINE_MASK
    word = (address >> 3) & 7
    bad = (address >> 48) != 0 or (address & 7) != 0
    return line, word, bad


def element_address(line, word):
    return ((line & LINE_MASK) << 6) | ((word & 7) << 3)


def beats_for(count):
    return 1 + 2 * ((count + 7) // 8)


def header_data(opcode, count, key_index, key_tag, msg_id, reserved=0):
    if not 1 <= count <= 16:
        raise ValueError("a message holds 1 to 16 elements")
    fields = ((opcode & 0xF)
              | ((count - 1) << 4)
              | ((key_index & 0x1F) << 8)
              | ((key_tag & 0xFF) << 13)
              | ((msg_id & 0xFFFF) << 32))
    field_mask = 0xF | (0xF << 4) | (0x1F << 8) | (0xFF << 13) | (0xFFFF << 32)
    return fields | (reserved & ~field_mask & ((1 << 512) - 1))


def pack_lanes(values, filler=()):
    data = 0
    filler = list(filler)
    for lane in range(8):
        if lane < len(values):
            value = values[lane]
        elif lane - len(values) < len(filler):
            value = filler[lane - len(values)]
        else:
            value = 0
        data |= (value & MASK64) << (64 * lane)
    return data


def message_beats(opcode, key_index, key_tag, msg_id, addresses, operands,
                  reserved=0, filler=(), first_inside=False):
    """Beats of one message as (msg_first, data) pairs.

    filler goes into the unused lanes of the final beats, and first_inside
    raises msg_first on the address and operand beats, which the parser must
    not examine inside a message.
    """
    count = len(addresses)
    if count != len(operands):
        raise ValueError("one operand per address")
    beats = [(1, header_data(opcode, count, key_index, key_tag, msg_id, reserved))]
    groups = (count + 7) // 8
    for values in (addresses, operands):
        for group in range(groups):
            chunk = values[8 * group:8 * group + 8]
            beats.append((1 if first_inside else 0, pack_lanes(chunk, filler)))
    return beats


@dataclass
class Key:
    valid: bool = False
    tag: int = 0
    base: int = 0
    limit: int = 0


@dataclass
class Completion:
    msg_id: int
    status: int
    errors: int


@dataclass
class Element:
    address: int
    operand: int
    reason: str = ""

    @property
    def applied(self):
        return not self.reason


@dataclass
class Message:
    opcode: int
    count: int
    key_index: int
    key_tag: int
    msg_id: int
    elements: list = field(default_factory=list)


class Memory:
    def __init__(self, init=None):
        self.lines = {}
        self.init = init if init is not None else (lambda line: [0] * 8)

    def line(self, line):
        if line not in self.lines:
            self.lines[line] = [word & MASK64 for word in self.init(line)]
        return self.lines[line]

    def word(self, line, word):
        return self.line(line)[word]

    def set_word(self, line, word, value):
        self.line(line)[word] = value & MASK64


class AmoModel:
    """The block as seen at its ports, with every element applied at once."""

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else Memory()
        self.keys = [Key() for _ in range(KEY_ENTRIES)]
        self.completions = []
        self.messages = []
        self.reset_core()

    def reset_core(self):
        self.ctrl = CTRL_RESET
        self.cpl_count = 0
        self.drop_count = 0
        self.reject_count = 0
        self.axi_error_count = 0
        self.key_base = 0
        self.key_limit = 0
        self.key_tag = 0
        self.key_valid = False
        for key in self.keys:
            key.valid = False
        self._header = None
        self._beats = []

    @property
    def open_messages(self):
        return 0 if self._header is None else 1

    # register port

    def read(self, address):
        address &= 0xFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_STATUS:
            open_count = self.open_messages
            return (open_count << 1) | (1 if open_count == 0 else 0)
        if address == REG_CPL_COUNT:
            return self.cpl_count
        if address == REG_DROP_COUNT:
            return self.drop_count
        if address == REG_REJECT_COUNT:
            return self.reject_count
        if address == REG_AXI_ERROR_COUNT:
            return self.axi_error_count
        if address == REG_KEY_BASE_LO:
            return self.key_base & MASK32
        if address == REG_KEY_BASE_HI:
            return self.key_base >> 32
        if address == REG_KEY_LIMIT_LO:
            return self.key_limit & MASK32
        if address == REG_KEY_LIMIT_HI:
            return self.key_limit >> 32
        if address == REG_KEY_TAG:
            return (int(self.key_valid) << 8) | self.key_tag
        return 0

    def write(self, address, value):
        address &= 0xFC
        value &= MASK32
        if address == REG_CTRL:
            self.ctrl = value & 0xFF
        elif address == REG_KEY_BASE_LO:
            self.key_base = (self.key_base & ~MASK32) | value
        elif address == REG_KEY_BASE_HI:
            self.key_base = (self.key_base & MASK32) | ((value & 0x3FF) << 32)
        elif address == REG_KEY_LIMIT_LO:
            self.key_limit = (self.key_limit & ~MASK32) | value
        elif address == REG_KEY_LIMIT_HI:
            self.key_limit = (self.key_limit & MASK32) | ((value & 0x3FF) << 32)
        elif address == REG_KEY_TAG:
            self.key_tag = value & 0xFF
            self.key_valid = bool(value & 0x100)
        elif address == REG_KEY_WRITE:
            self.keys[value & 0x1F] = Key(self.key_valid, self.key_tag,
                                          self.key_base, self.key_limit)

    def write_key(self, index, valid, tag, base, limit):
        self.write(REG_KEY_BASE_LO, base & MASK32)
        self.write(REG_KEY_BASE_HI, base >> 32)
        self.write(REG_KEY_LIMIT_LO, limit & MASK32)
        self.write(REG_KEY_LIMIT_HI, limit >> 32)
        self.write(REG_KEY_TAG, (int(valid) << 8) | tag)
        self.write(REG_KEY_WRITE, index)

    def count_axi_response(self, resp):
        if resp:
            self.axi_error_count = (self.axi_error_count + 1) & MASK32

    # transport stream

    def check(self, key_index, key_tag, address):
        line, _, bad = decode_address(address)
        key = self.keys[key_index]
        if bad:
            return "bad_address"
        if not key.valid:
            return "invalid_entry"
        if key.tag != key_tag:
            return "tag"
        if line < key.base:
            return "below_base"
        if line > key.limit:
            return "above_limit"
        return ""

    def beat(self, first, data):
        """Take one beat. Returns the completion that it finishes, if any."""
        if self._header is None:
            if not first:
                self.drop_count = (self.drop_count + 1) & MASK32
                return None
            self._header = Message(
                opcode=data & 0xF,
                count=((data >> 4) & 0xF) + 1,
                key_index=(data >> 8) & 0x1F,
                key_tag=(data >> 13) & 0xFF,
                msg_id=(data >> 32) & 0xFFFF)
            self._beats = []
            return None
        self._beats.append(data)
        groups = (self._header.count + 7) // 8
        if len(self._beats) < 2 * groups:
            return None
        message = self._header
        self._header = None
        return self._finish(message, self._beats[:groups], self._beats[groups:])

    def _finish(self, message, address_beats, operand_beats):
        for index in range(message.count):
            lane = 64 * (index % 8)
            address = (address_beats[index // 8] >> lane) & MASK64
            operand = (operand_beats[index // 8] >> lane) & MASK64
            message.elements.append(Element(address, operand))
        self.messages.append(message)

        if message.opcode > OP_SWAP:
            completion = Completion(message.msg_id, STATUS_BAD_OPCODE, message.count)
        else:
            errors = 0
            for element in message.elements:
                element.reason = self.check(message.key_index, message.key_tag,
                                            element.address)
                if element.reason:
                    errors += 1
                    continue
                line, word, _ = decode_address(element.address)
                old = self.memory.word(line, word)
                self.memory.set_word(line, word,
                                     apply_op(message.opcode, old, element.operand))
            self.reject_count = (self.reject_count + errors) & MASK32
            status = STATUS_REJECTED if errors else STATUS_APPLIED
            completion = Completion(message.msg_id, status, errors)

        self.cpl_count = (self.cpl_count + 1) & MASK32
        self.completions.append(completion)
        return completion

    def send(self, beats):
        done = []
        for first, data in beats:
            completion = self.beat(first, data)
            if completion is not None:
                done.append(completion)
        return done
