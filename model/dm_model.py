"""Bit-exact reference model of the Lacebark-DM distribution matcher."""

BLOCK_LEN = 128
FIELD_BITS = 128
FRAME_BITS = 256
FRAME_BEATS = 8
BEAT_BITS = 32
SELECT_BITS = 6
TABLE_ENTRIES = 64
FRAME_FIELD_BITS = FRAME_BITS - SELECT_BITS
TILES = 8
SLOTS = 5
GROUP_STEPS = 128
LOAD_DEADLINE_OFFSET = 8
WIDTHS = range(14, 19)

FIELD_MASK = (1 << FIELD_BITS) - 1


# reciprocal

def recip(n, width):
    if not 2 <= n <= BLOCK_LEN:
        raise ValueError(f"r(n) is defined for n = 2 .. {BLOCK_LEN}, not {n}")
    return ((1 << (width + 1)) + n) // (2 * n)


def table_recip(n, width):
    """Entry n of the reciprocal ROM and the broadcast: r(n), or 0 for n = 1."""
    return 0 if n == 1 else recip(n, width)


# binary matcher

class Matcher:
    def __init__(self, width):
        if width not in WIDTHS:
            raise ValueError(f"width {width} outside 14..18")
        self.width = width
        self.mask = (1 << width) - 1
        self.range = 0
        self.offset = 0
        self.buffer = 0
        self.n = 0
        self.k = 0

    def start(self, k0, n0, field):
        self.range = 1 << self.width
        self.offset = field >> (FIELD_BITS - self.width)
        self.buffer = (field << self.width) & FIELD_MASK
        self.n = n0
        self.k = k0

    def step(self):
        if self.n == 0:
            raise RuntimeError("matcher stepped past the end of its block")

        if self.k == 0:
            decision = 0
        elif self.k == self.n:
            decision = 1
            self.k -= 1
        else:
            product = self.k * recip(self.n, self.width)
            split = (self.range * product) >> self.width
            split = min(max(split, 1), self.range - 1)
            if self.offset < split:
                decision = 1
                self.range = split
                self.k -= 1
            else:
                decision = 0
                self.offset -= split
                self.range -= split
            self._renormalize()

        self.n -= 1
        return decision

    def _renormalize(self):
        shift = self.width - self.range.bit_length()
        self.range <<= shift
        incoming = self.buffer >> (FIELD_BITS - shift)
        self.offset = (self.offset << shift) | incoming
        self.buffer = (self.buffer << shift) & FIELD_MASK


# composition entries

def entry_values(entry):
    k1 = entry & 0xFF
    k_in = (entry >> 8) & 0xFF
    k_out = (entry >> 16) & 0xFF
    m1 = (entry >> 32) & 0xFF
    m_in = (entry >> 40) & 0xFF
    m_out = (entry >> 48) & 0xFF
    return k1, k_in, k_out, m1, m_in, m_out


def make_entry(k1, k_in, k_out, m1, m_in, m_out, spare_low=0, spare_high=0):
    values = (k1, k_in, k_out, spare_low, m1, m_in, m_out, spare_high)
    entry = 0
    for byte, value in enumerate(values):
        if not 0 <= value <= 0xFF:
            raise ValueError(f"entry byte {byte} out of range: {value}")
        entry |= value << (8 * byte)
    return entry


def clean_entry(entry):
    raw = entry_values(entry)
    k1, k_in, k_out, m1, m_in, m_out = raw

    k1 = min(k1, BLOCK_LEN)
    k_in = min(k_in, BLOCK_LEN - k1)
    k_out = min(k_out, k1)
    m1 = min(m1, FIELD_BITS, FRAME_FIELD_BITS)
    m_in = min(m_in, FIELD_BITS, FRAME_FIELD_BITS - m1)
    m_out = min(m_out, FIELD_BITS, FRAME_FIELD_BITS - m1 - m_in)

    cleaned = (k1, k_in, k_out, m1, m_in, m_out)
    return cleaned + (cleaned != raw,)


def lookup(frame, table):
    return table[frame & (TABLE_ENTRIES - 1)]


# frames

def frame_from_beats(beats):
    frame = 0
    for index, beat in enumerate(beats):
        frame |= (beat & 0xFFFFFFFF) << (BEAT_BITS * index)
    return frame


def frame_beats(frame):
    return [(frame >> (BEAT_BITS * index)) & 0xFFFFFFFF for index in range(FRAME_BEATS)]


def field_from_frame(frame, first_bit, length):
    field = 0
    for j in range(length):
        if (frame >> (first_bit + j)) & 1:
            field |= 1 << (FIELD_BITS - 1 - j)
    return field


def fields(frame, entry):
    _, _, _, m1, m_in, m_out, _ = clean_entry(entry)
    level1 = field_from_frame(frame, SELECT_BITS, m1)
    inner = field_from_frame(frame, SELECT_BITS + m1, m_in)
    outer = field_from_frame(frame, SELECT_BITS + m1 + m_in, m_out)
    return level1, inner, outer


# block

def match_block(k1, k_in, k_out, level1_field, inner_field, outer_field, width):
    """Indices of one block from cleaned counts and 128-bit fields."""
    level1 = Matcher(width)
    inner = Matcher(width)
    outer = Matcher(width)
    level1.start(k1, BLOCK_LEN, level1_field)
    inner.start(k_in, BLOCK_LEN - k1, inner_field)
    outer.start(k_out, k1, outer_field)

    indices = []
    for _ in range(BLOCK_LEN):
        outer_decision = level1.step()
        branch = outer if outer_decision else inner
        indices.append(2 * outer_decision + branch.step())
    return indices


def encode_block(frame, table, width):
    entry = lookup(frame, table)
    k1, k_in, k_out, _, _, _, _ = clean_entry(entry)
    return match_block(k1, k_in, k_out, *fields(frame, entry), width)


def empty_block():
    return [0] * BLOCK_LEN


# preload words

def preload_words(frame, table):
    entry = lookup(frame, table)
    k1, k_in, k_out, _, _, _, _ = clean_entry(entry)
    words = []
    for field in fields(frame, entry):
        words.append(field >> 64)
        words.append(field & 0xFFFFFFFFFFFFFFFF)
    words.append(k1 | (k_in << 8) | (k_out << 16))
    return words


def preload_block(words, width):
    """Indices of the block that a tile makes from its seven preload words."""
    level1 = (words[0] << 64) | words[1]
    inner = (words[2] << 64) | words[3]
    outer = (words[4] << 64) | words[5]
    k1 = words[6] & 0xFF
    k_in = (words[6] >> 8) & 0xFF
    k_out = (words[6] >> 16) & 0xFF
    return match_block(k1, k_in, k_out, level1, inner, outer, width)


# packing

def pack_indices(indices):
    word = 0
    for position, index in enumerate(indices):
        word |= index << (2 * position)
    return word


def tile_words(indices):
    return [pack_indices(indices[32 * quarter:32 * quarter + 32]) for quarter in range(4)]


def output_beats(indices):
    return [pack_indices(indices[8 * beat:8 * beat + 8]) for beat in range(16)]


# feeder groups

def load_deadline(group):
    return GROUP_STEPS * (group - 1) + LOAD_DEADLINE_OFFSET


def group_slot(group):
    return (3 * group) % SLOTS


def assign_groups(arrivals):
    """Frames of every group for frames staged at the given steps.

    arrivals[f] is the step by which frame f is completely staged in the
    feeder, in arrival order. A frame counts at a deadline when its arrival
    step is not later than the deadline. The result has one list of frame
    numbers per group, from group 0 (always empty) to the group that takes the
    last frame. Frame f of group g goes to block 8 g + (its place in the list).
    """
    if any(later < earlier for earlier, later in zip(arrivals, arrivals[1:])):
        raise ValueError("arrivals must be in arrival order")

    groups = [[]]
    next_frame = 0
    while next_frame < len(arrivals):
        group = len(groups)
        deadline = load_deadline(group)
        staged = 0
        while next_frame + staged < len(arrivals) and arrivals[next_frame + staged] <= deadline:
            staged += 1

        if staged >= TILES:
            taken = TILES
        elif staged > 0 and arrivals[next_frame] <= load_deadline(group - 1):
            taken = staged
        else:
            taken = 0

        groups.append(list(range(next_frame, next_frame + taken)))
        next_frame += taken
    return groups


def block_numbers(groups):
    numbers = {}
    for group, frames in enumerate(groups):
        for tile, frame in enumerate(frames):
            numbers[frame] = TILES * group + tile
    return [numbers[frame] for frame in sorted(numbers)]


def empty_blocks_started(groups):
    return sum(TILES - len(frames) for frames in groups[1:])


def output_stream(frames, table, width):
    """Output beats of a frame sequence: its blocks in arrival order."""
    beats = []
    for frame in frames:
        beats.extend(output_beats(encode_block(frame, table, width)))
    return beats
