"""Bit-exact reference model of the Didsburo-IDC transform, coder and framer."""

from collections import namedtuple

WIDTH = 512
STRIP_ROWS = 8
LEVELS = 3
PIXEL_MAX = 4095

BLOCKS = 64
BLOCK_WORDS = 8
LANES = 8
BLOCK_SIZE = BLOCK_WORDS * LANES
STRIP_WORDS = BLOCKS * BLOCK_WORDS
STRIP_COEFFICIENTS = BLOCKS * BLOCK_SIZE
GROUPS = 16
FAMILIES = 3
FAMILY_BANDS = ("HL", "LH", "HH")

MAGNITUDE_MAX = 32767
DEPTH_MAX = 15
SYNC = 0x1ACF
WORD_BITS = 32

Segment = namedtuple(
    "Segment",
    "frame strip first last depth bits coded count truncated saturated words",
)


# Symmetric extension

def mirror(i, n):
    period = 2 * n - 2
    m = i % period
    if m < n:
        return m
    return period - m


# One-dimensional lifting

def lift(x):
    n = len(x)
    if n < 2 or n % 2:
        raise ValueError("lifting needs an even length of at least 2, got %d" % n)

    def sample(i):
        return x[mirror(i, n)]

    half = n // 2
    high = []
    for j in range(half):
        near = sample(2 * j) + sample(2 * j + 2)
        far = sample(2 * j - 2) + sample(2 * j + 4)
        high.append(sample(2 * j + 1) - ((9 * near - far + 8) >> 4))

    low = []
    for j in range(half):
        before = high[j - 1] if j > 0 else high[0]
        low.append(x[2 * j] - ((-(before + high[j]) + 2) >> 2))

    return low, high


# Two-dimensional levels

def column_pass(array):
    rows = len(array)
    width = len(array[0])
    low = [[0] * width for _ in range(rows // 2)]
    high = [[0] * width for _ in range(rows // 2)]
    for c in range(width):
        column_low, column_high = lift([array[r][c] for r in range(rows)])
        for r in range(rows // 2):
            low[r][c] = column_low[r]
            high[r][c] = column_high[r]
    return low, high


def row_pass(array):
    low = []
    high = []
    for row in array:
        row_low, row_high = lift(row)
        low.append(row_low)
        high.append(row_high)
    return low, high


def dwt_level(array):
    """One level: columns first, then the rows of both halves."""
    low, high = column_pass(array)
    ll, hl = row_pass(low)
    lh, hh = row_pass(high)
    return {"LL": ll, "HL": hl, "LH": lh, "HH": hh}


def dwt_strip(rows):
    """Subbands of a strip of eight rows, as a list indexed by level - 1."""
    check_strip(rows)
    levels = []
    image = [list(row) for row in rows]
    for _ in range(LEVELS):
        bands = dwt_level(image)
        levels.append(bands)
        image = bands["LL"]
    return levels


def check_strip(rows):
    if len(rows) != STRIP_ROWS:
        raise ValueError("a strip has %d rows, got %d" % (STRIP_ROWS, len(rows)))
    for row in rows:
        if len(row) != WIDTH:
            raise ValueError("a line has %d pixels, got %d" % (WIDTH, len(row)))
        for value in row:
            if not 0 <= value <= PIXEL_MAX:
                raise ValueError("pixel %r out of range" % (value,))


# Block layout

def square(band, row, column):
    return [
        band[row][column],
        band[row][column + 1],
        band[row + 1][column],
        band[row + 1][column + 1],
    ]


def block_coefficients(levels, block):
    """The 64 signed coefficients of one block, in word and lane order."""
    level1, level2, level3 = levels
    values = [
        level3["LL"][0][block],
        level3["HL"][0][block],
        level3["LH"][0][block],
        level3["HH"][0][block],
    ]
    for name in FAMILY_BANDS:
        values += square(level2[name], 0, 2 * block)
    for name in FAMILY_BANDS:
        for q in range(4):
            values += square(level1[name], 2 * (q // 2), 4 * block + 2 * (q % 2))
    return values


def strip_coefficients(rows):
    """All 4096 signed coefficients of a strip, at index 64*block + 8*word + lane."""
    levels = dwt_strip(rows)
    values = []
    for block in range(BLOCKS):
        values += block_coefficients(levels, block)
    return values


# Assembler

Assembly = namedtuple("Assembly", "signs magnitudes depth saturated")


def assemble(coefficients):
    signs = []
    magnitudes = []
    saturated = 0
    for value in coefficients:
        magnitude = abs(value)
        if magnitude > MAGNITUDE_MAX:
            magnitude = MAGNITUDE_MAX
            saturated += 1
        signs.append(1 if value < 0 else 0)
        magnitudes.append(magnitude)
    depth = max(magnitudes).bit_length() if magnitudes else 0
    return Assembly(signs, magnitudes, depth, saturated)


def store_lane(sign, magnitude):
    return (sign << 15) | magnitude


def strip_store_image(rows):
    """Strip buffer contents: 512 addresses (8*block + word) of 8 lane values."""
    assembly = assemble(strip_coefficients(rows))
    image = []
    for address in range(STRIP_WORDS):
        base = address * LANES
        image.append([
            store_lane(assembly.signs[base + lane], assembly.magnitudes[base + lane])
            for lane in range(LANES)
        ])
    return image


def store_word(lanes):
    """The 128-bit read word, lane k in bits 16k+15..16k."""
    word = 0
    for lane, value in enumerate(lanes):
        word |= value << (16 * lane)
    return word


def macro_words(lanes):
    """North (lanes 0-3) and south (lanes 4-7) 64-bit macro words."""
    word = store_word(lanes)
    return word & ((1 << 64) - 1), word >> 64


# Sizing pass

def group_lengths(magnitudes):
    """Lg of the 16 groups of one block: Q, C0-C2, G0-G11."""
    return [
        max(m.bit_length() for m in magnitudes[4 * g:4 * g + 4])
        for g in range(GROUPS)
    ]


def family_groups(f):
    return [1 + f] + [4 + 4 * f + q for q in range(4)]


def family_lengths(lengths):
    return [max(lengths[g] for g in family_groups(f)) for f in range(FAMILIES)]


def nonzero_counts(magnitudes):
    return [
        sum(1 for m in magnitudes[4 * g:4 * g + 4] if m)
        for g in range(GROUPS)
    ]


def flag_count(top, length):
    if length == 0:
        return top
    return top - length + 1


def block_bits(magnitudes, depth):
    lengths = group_lengths(magnitudes)
    counts = nonzero_counts(magnitudes)
    total = flag_count(depth, lengths[0]) + 4 * lengths[0] + counts[0]
    for f, family_length in enumerate(family_lengths(lengths)):
        total += flag_count(depth, family_length)
        if family_length == 0:
            continue
        for g in family_groups(f):
            total += flag_count(family_length, lengths[g]) + 4 * lengths[g] + counts[g]
    return total


def segment_bits(magnitudes, depth):
    """Closed-form coded length of a strip in bits."""
    if depth == 0:
        return 0
    return sum(
        block_bits(magnitudes[b * BLOCK_SIZE:(b + 1) * BLOCK_SIZE], depth)
        for b in range(BLOCKS)
    )


# Bit-plane coder

def code_group(out, magnitudes, signs, group, length, plane):
    if length <= plane + 1:
        out.append(1 if length > plane else 0)
        if length <= plane:
            return
    for i in range(4 * group, 4 * group + 4):
        bit = (magnitudes[i] >> plane) & 1
        out.append(bit)
        if bit and magnitudes[i] >> (plane + 1) == 0:
            out.append(signs[i])


def code_block_plane(out, magnitudes, signs, plane):
    lengths = group_lengths(magnitudes)
    families = family_lengths(lengths)

    code_group(out, magnitudes, signs, 0, lengths[0], plane)

    for f in range(FAMILIES):
        if families[f] <= plane + 1:
            out.append(1 if families[f] > plane else 0)
        if families[f] > plane:
            code_group(out, magnitudes, signs, 1 + f, lengths[1 + f], plane)

    for k in range(12):
        if families[k // 4] > plane:
            code_group(out, magnitudes, signs, 4 + k, lengths[4 + k], plane)


def code_block(magnitudes, signs, depth):
    """Bits of one block alone, all planes, as in the worked example."""
    out = []
    for plane in range(depth - 1, -1, -1):
        code_block_plane(out, magnitudes, signs, plane)
    return out


def code_strip(magnitudes, signs, depth):
    """The whole coded bit stream of a strip, before truncation."""
    out = []
    for plane in range(depth - 1, -1, -1):
        for b in range(BLOCKS):
            span = slice(b * BLOCK_SIZE, (b + 1) * BLOCK_SIZE)
            code_block_plane(out, magnitudes[span], signs[span], plane)
    return out


# Packer and framer

def byte_count(bits, trunc, limit):
    """Byte count and truncated flag for a stream of the given length."""
    coded = (bits + 7) // 8
    if trunc and coded > limit:
        return limit, 1
    return coded, 0


def pack_bits(bits, count):
    """The first count bytes of the stream as 32-bit words, zero-filled."""
    kept = list(bits[:8 * count])
    word_total = (count + 3) // 4
    kept += [0] * (word_total * WORD_BITS - len(kept))
    words = []
    for w in range(word_total):
        word = 0
        for bit in kept[w * WORD_BITS:(w + 1) * WORD_BITS]:
            word = (word << 1) | bit
        words.append(word)
    return words


def header_words(frame, strip, first, last, depth, truncated, skipped, count):
    if not 0 <= strip < 64:
        raise ValueError("strip index %r out of range" % (strip,))
    if not 0 <= depth <= DEPTH_MAX:
        raise ValueError("depth %r out of range" % (depth,))
    if not 0 <= count < 1 << 16:
        raise ValueError("byte count %r out of range" % (count,))
    h0 = (SYNC << 16) | ((frame % 256) << 8) | (strip << 2) | (int(first) << 1) | int(last)
    h1 = (depth << 28) | (int(truncated) << 27) | (int(skipped) << 26) | count
    return [h0, h1]


def frame_segment(bits, depth, frame, strip, first, last, trunc, limit, skipped=0):
    count, truncated = byte_count(len(bits), trunc, limit)
    words = header_words(frame, strip, first, last, depth, truncated, skipped, count)
    return words + pack_bits(bits, count), count, truncated


# Strip and frame

def encode_strip(rows, frame, strip, first, last, trunc, limit):
    assembly = assemble(strip_coefficients(rows))
    bits = code_strip(assembly.magnitudes, assembly.signs, assembly.depth)
    words, count, truncated = frame_segment(
        bits, assembly.depth, frame, strip, first, last, trunc, limit)
    return Segment(
        frame=frame % 256,
        strip=strip,
        first=int(first),
        last=int(last),
        depth=assembly.depth,
        bits=len(bits),
        coded=(len(bits) + 7) // 8,
        count=count,
        truncated=truncated,
        saturated=assembly.saturated,
        words=words,
    )


def encode_frame(rows, lines, trunc, limit, frame):
    """Every strip's Segment for one frame of LINES rows."""
    if lines % STRIP_ROWS or not STRIP_ROWS <= lines <= WIDTH:
        raise ValueError("LINES must be 8 to 512 in steps of 8, got %r" % (lines,))
    if len(rows) < lines:
        raise ValueError("frame has %d rows, LINES is %d" % (len(rows), lines))
    if not 0 <= limit < 1 << 16:
        raise ValueError("LIMIT %r out of range" % (limit,))
    strips = lines // STRIP_ROWS
    return [
        encode_strip(
            rows[s * STRIP_ROWS:(s + 1) * STRIP_ROWS],
            frame, s, s == 0, s == strips - 1, trunc, limit)
        for s in range(strips)
    ]


def frame_segments(rows, lines, trunc, limit, frame):
    """Segment words (H0, H1, data) of each strip of a frame."""
    return [segment.words for segment in encode_frame(rows, lines, trunc, limit, frame)]
