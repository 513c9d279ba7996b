# Gelnhausen-BGS reference model

LANES = 4
LANE_PIXELS = 16
COLUMNS = LANES * LANE_PIXELS
ROWS = 64
BINS = 64
WORDS = BINS // 2
BEATS = LANE_PIXELS * WORDS
COUNT_MAX = 0xFFFF

P_BITS = 23
P_ONE = 1 << P_BITS
P_MAX = P_ONE - 1
RECIP_SHIFT = 9
E_FRACTION_BITS = 8


def clamp(index, limit):
    return min(max(index, 0), limit - 1)


def complement(p_raw):
    return min(P_ONE - p_raw, P_MAX)


def probability(box_sum, recip):
    p_raw = min((box_sum * recip) >> RECIP_SHIFT, P_MAX)
    return p_raw, complement(p_raw)


def background(shots, p_raw, q_raw, num_generators):
    """Return E_0 .. E_63 with 8 fraction bits, every product floored."""
    if num_generators not in (2, 4):
        raise ValueError(f"NUM_GENERATORS must be 2 or 4, not {num_generators}")

    # seeds
    expected = [0] * BINS
    q2 = (q_raw * q_raw) >> P_BITS
    expected[0] = (shots * p_raw) >> (P_BITS - E_FRACTION_BITS)
    expected[1] = (expected[0] * q_raw) >> P_BITS

    # recursion
    if num_generators == 4:
        q4 = (q2 * q2) >> P_BITS
        expected[2] = (expected[0] * q2) >> P_BITS
        expected[3] = (expected[1] * q2) >> P_BITS
        step, factor = 4, q4
    else:
        step, factor = 2, q2
    for k in range(step, BINS):
        expected[k] = (expected[k - step] * factor) >> P_BITS
    return expected


def round_background(expected):
    return (expected + (1 << (E_FRACTION_BITS - 1))) >> E_FRACTION_BITS


class BgsModel:
    def __init__(self, num_generators=4):
        if num_generators not in (2, 4):
            raise ValueError(f"NUM_GENERATORS must be 2 or 4, not {num_generators}")
        self.num_generators = num_generators
        self.reset()

    def reset(self):
        self.recip = 0
        self.shots = 0
        self.histogram = [[[0] * BINS for _ in range(LANE_PIXELS)] for _ in range(LANES)]
        self.counts = [[0] * LANE_PIXELS for _ in range(LANES)]
        self.ambient_map = [[0] * COLUMNS for _ in range(ROWS)]

    def configure(self, recip, shots):
        if not 0 <= recip <= 0xFFFFFFFF or not 0 <= shots <= 0xFFFF:
            raise ValueError(f"RECIP {recip:#x} or SHOTS {shots:#x} out of range")
        self.recip = recip
        self.shots = shots

    def event(self, lane, pixel, bin, gate):
        if not (0 <= lane < LANES and 0 <= pixel < LANE_PIXELS and 0 <= bin < BINS):
            raise ValueError(f"event lane {lane} pixel {pixel} bin {bin} out of range")
        if gate:
            bins = self.histogram[lane][pixel]
            bins[bin] = min(bins[bin] + 1, COUNT_MAX)
        else:
            counts = self.counts[lane]
            counts[pixel] = min(counts[pixel] + 1, COUNT_MAX)

    def column_counts(self):
        return [self.counts[c // LANE_PIXELS][c % LANE_PIXELS] for c in range(COLUMNS)]

    def box_sums(self, row):
        current = self.column_counts()
        sums = []
        for column in range(COLUMNS):
            total = 0
            for dr in (-1, 0, 1):
                source_row = clamp(row + dr, ROWS)
                line = current if source_row == row else self.ambient_map[source_row]
                for dc in (-1, 0, 1):
                    total += line[clamp(column + dc, COLUMNS)]
            sums.append(total)
        return sums

    def expected_row(self, row):
        """Return Er_k of every column of the row, from the current state."""
        rounded = []
        for box_sum in self.box_sums(row):
            p_raw, q_raw = probability(box_sum, self.recip)
            expected = background(self.shots, p_raw, q_raw, self.num_generators)
            rounded.append([round_background(e) for e in expected])
        return rounded

    def row_end(self, row):
        if not 0 <= row < ROWS:
            raise ValueError(f"row {row} out of range")

        # subtract the background
        rounded = self.expected_row(row)
        result = []
        for lane in range(LANES):
            pixels = []
            for pixel in range(LANE_PIXELS):
                column = lane * LANE_PIXELS + pixel
                bins = self.histogram[lane][pixel]
                pixels.append([max(bins[k] - rounded[column][k], 0) for k in range(BINS)])
            result.append(pixels)

        # assemble the beats
        beats = []
        for beat in range(BEATS):
            pixel, word = divmod(beat, WORDS)
            data = 0
            for lane in range(LANES):
                even = result[lane][pixel][2 * word]
                odd = result[lane][pixel][2 * word + 1]
                data |= ((odd << 16) | even) << (32 * lane)
            beats.append((data, row, beat == BEATS - 1))

        # store the counts, then clear the row
        self.ambient_map[row] = self.column_counts()
        self.histogram = [[[0] * BINS for _ in range(LANE_PIXELS)] for _ in range(LANES)]
        self.counts = [[0] * LANE_PIXELS for _ in range(LANES)]
        return beats
