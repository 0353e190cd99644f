from dataclasses import dataclass, field

# FIELD POSITIONS
ADDR_MASK = (1 << 52) - 1

CLASS_REQ = 0
CLASS_RWD = 1
CLASS_P = 2
CLASS_NP = 3

HDR_FIELDS = {
    "cls": (0, 2),
    "idroute": (2, 1),
    "shared": (3, 1),
    "opcode": (4, 4),
    "addr": (8, 52),
    "source": (60, 12),
    "requester": (72, 16),
    "tag": (88, 16),
    "length": (104, 10),
    "byte_enables": (114, 8),
    "handle": (122, 16),
    "attr": (138, 22),
}

CPL_FIELDS = {
    "dest": (0, 12),
    "requester": (12, 16),
    "tag": (28, 16),
    "io": (44, 1),
    "status": (45, 3),
    "bcount": (48, 12),
    "length": (60, 10),
    "laddr": (70, 7),
    "handle": (77, 16),
    "attr": (93, 35),
}

FLAG_REDIRECTED = 1
FLAG_TRANSLATED = 2
FLAG_MISS = 4
FLAG_IDROUTED = 8

# REGISTER SPACES
SPACE_PORT = 0
SPACE_DECODER = 1
SPACE_TARGET = 2
SPACE_BUS = 3
SPACE_RIGHTS = 4

REG_AGENT_ID = 0
REG_HOST_ID = 1
REG_CONTROL = 2
REG_DROPPED = 3
REG_GENERATION = 4

WAYS_1 = 0
WAYS_2 = 1
WAYS_4 = 2
WAYS_8 = 3
WAYS_16 = 4
WAYS_3 = 8
WAYS_6 = 9
WAYS_12 = 10

MEM_OPCODE_TWO_RESPONSES = 1


def get_field(word, fields, name):
    low, width = fields[name]
    return (word >> low) & ((1 << width) - 1)


def set_field(word, fields, name, value):
    low, width = fields[name]
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def make_header(**values):
    word = 0
    for name, value in values.items():
        word = set_field(word, HDR_FIELDS, name, value)
    return word


def make_completion(**values):
    word = 0
    for name, value in values.items():
        word = set_field(word, CPL_FIELDS, name, value)
    return word


# CONFIGURATION
@dataclass
class Decoder:
    base: int = 0
    size: int = 0
    enable: int = 0
    ways: int = WAYS_1
    granularity: int = 0

    def control(self):
        return (self.granularity << 5) | (self.ways << 1) | self.enable


@dataclass
class PortConfig:
    agent_id: int = 0
    host_id: int = 0
    decoders: list = field(default_factory=lambda: [Decoder() for _ in range(4)])
    target: dict = field(default_factory=dict)
    bus: dict = field(default_factory=dict)
    rights: dict = field(default_factory=dict)


def target_entry(pbr, offset, valid=1):
    return (valid << 36) | ((offset & 0xFFFFFF) << 12) | (pbr & 0xFFF)


def bus_entry(pbr, valid=1):
    return (valid << 12) | (pbr & 0xFFF)


def set_rights(config, pbr, bits):
    row = config.rights.get(pbr >> 4, 0)
    shift = 8 * (pbr & 15)
    row = (row & ~(0xFF << shift)) | ((bits & 0xFF) << shift)
    config.rights[pbr >> 4] = row


# HDM DECODE
def ways_shape(code):
    shapes = {WAYS_1: (0, False), WAYS_2: (1, False), WAYS_4: (2, False),
              WAYS_8: (3, False), WAYS_16: (4, False), WAYS_3: (0, True),
              WAYS_6: (1, True), WAYS_12: (2, True)}
    return shapes.get(code, (0, False))


def way_count(code):
    k, three = ways_shape(code)
    return (3 if three else 1) << k


def decoder_hits(decoder, addr):
    upper = (addr >> 28) & 0xFFFFFF
    return bool(decoder.enable) and decoder.base <= upper < decoder.base + decoder.size


def way_index(decoder, addr):
    k, three = ways_shape(decoder.ways)
    s = 8 + decoder.granularity
    low = (addr >> s) & ((1 << k) - 1)
    if three:
        return ((addr >> (s + k)) % 3) * (1 << k) + low
    return low


def hit_decoder(decoders, addr):
    for number, decoder in enumerate(decoders):
        if decoder_hits(decoder, addr):
            return number
    return None


def dpa(decoder, addr, offset):
    k, three = ways_shape(decoder.ways)
    s = 8 + decoder.granularity
    rebased = (addr - (decoder.base << 28)) & ADDR_MASK
    quotient = rebased >> (s + k)
    if three:
        quotient //= 3
    return (((quotient << s) | (rebased & ((1 << s) - 1))) + (offset << 28)) & ADDR_MASK


# ROUTE AND REWRITE
@dataclass
class Outcome:
    data: int
    dest: int
    flags: int
    tracked: bool


def route(config, header):
    cls = get_field(header, HDR_FIELDS, "cls")
    idroute = get_field(header, HDR_FIELDS, "idroute") if cls >= CLASS_P else 0
    addr = get_field(header, HDR_FIELDS, "addr")
    hit = False
    pbr = 0
    new_addr = addr
    if idroute:
        entry = config.bus[(addr >> 16) & 0xFF]
        hit = bool((entry >> 12) & 1)
        pbr = entry & 0xFFF
    else:
        number = hit_decoder(config.decoders, addr)
        if number is not None:
            decoder = config.decoders[number]
            entry = config.target[number * 16 + way_index(decoder, addr)]
            hit = bool((entry >> 36) & 1)
            pbr = entry & 0xFFF
            if cls < CLASS_P:
                new_addr = dpa(decoder, addr, (entry >> 12) & 0xFFFFFF)

    permitted = False
    if hit:
        row = config.rights[pbr >> 4]
        permitted = bool((row >> (8 * (pbr & 15) + idroute * 4 + cls)) & 1)

    idflag = FLAG_IDROUTED if idroute else 0
    if permitted:
        if cls < CLASS_P:
            data = set_field(header, HDR_FIELDS, "addr", new_addr)
            return Outcome(data, pbr, FLAG_TRANSLATED | idflag, False)
        return Outcome(header, pbr, idflag, False)

    data = set_field(header, HDR_FIELDS, "source", config.agent_id)
    flags = FLAG_REDIRECTED | idflag | (0 if hit else FLAG_MISS)
    return Outcome(data, config.host_id, flags, cls != CLASS_P)


# COMPLETIONS
def looks_up(config, completion):
    dest = get_field(completion, CPL_FIELDS, "dest")
    tag = get_field(completion, CPL_FIELDS, "tag")
    return dest == config.agent_id and (tag >> 7) == 0


def redirected_tag(generation, entry):
    return ((generation & 1) << 6) | (entry & 63)


def io_release(completion):
    length = get_field(completion, CPL_FIELDS, "length")
    status = get_field(completion, CPL_FIELDS, "status")
    bcount = get_field(completion, CPL_FIELDS, "bcount")
    laddr = get_field(completion, CPL_FIELDS, "laddr")
    # A byte count of 0 stands for 4096, which no single completion carries.
    return length == 0 or status != 0 or (bcount != 0 and bcount <= 4 * length - (laddr & 3))


def mem_release(two_responses, responses_before):
    return not two_responses or responses_before == 1


def rewrite_completion(completion, source, requester, tag):
    completion = set_field(completion, CPL_FIELDS, "dest", source)
    completion = set_field(completion, CPL_FIELDS, "requester", requester)
    return set_field(completion, CPL_FIELDS, "tag", tag)


# REGISTER WRITES
def reg_addr(port, space, index):
    return (port << 14) | (space << 11) | index


def config_writes(port, config, control=3):
    writes = [(reg_addr(port, SPACE_PORT, REG_AGENT_ID), config.agent_id),
              (reg_addr(port, SPACE_PORT, REG_HOST_ID), config.host_id)]
    for number, decoder in enumerate(config.decoders):
        index = number << 3
        writes.append((reg_addr(port, SPACE_DECODER, index + 0), decoder.base))
        writes.append((reg_addr(port, SPACE_DECODER, index + 1), decoder.size))
        writes.append((reg_addr(port, SPACE_DECODER, index + 2), decoder.control()))
    for row, entry in sorted(config.target.items()):
        writes.append((reg_addr(port, SPACE_TARGET, row), entry & 0xFFFFFFFF))
        writes.append((reg_addr(port, SPACE_TARGET, 128 | row), entry >> 32))
    for row, entry in sorted(config.bus.items()):
        writes.append((reg_addr(port, SPACE_BUS, row), entry))
    for row, bits in sorted(config.rights.items()):
        for word in range(4):
            data = (bits >> (32 * word)) & 0xFFFFFFFF
            writes.append((reg_addr(port, SPACE_RIGHTS, (row << 2) | word), data))
    writes.append((reg_addr(port, SPACE_PORT, REG_CONTROL), control))
    return writes
