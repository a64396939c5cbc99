# Ymir-LED bitstream encoder

from ymir_model import (
    BEAT_BITS, BEAT_PLACES, ESCAPE, MAX_PREFIX_ZEROS, MAX_RESIDUAL, POSITIONS, RANGE_LOW, RANGE_START, SUBSTREAMS,
    UNIFORM_CDF, ModelError, escape_bits, nibbles, pack_beat, thresholds,
)

# Stream faults. A prefix fault is the whole escape string of a magnitude of 2055 or more, so its
# prefix has eleven zeros. A cut fault stops the string at the eleventh zero and ends the substream.
PREFIX_FAULT = "prefix"
LARGE_FAULT = "large"
CUT_FAULT = "cut"
FAULTS = (PREFIX_FAULT, LARGE_FAULT, CUT_FAULT)


class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.range = RANGE_START
        self.shifts = 0

    def encode(self, symbol, cdf):
        edges = thresholds(self.range, cdf)
        width = edges[symbol + 1] - edges[symbol]
        if width == 0:
            raise ModelError(f"symbol {symbol} has zero width")
        self.low += edges[symbol]
        self.range = width
        shifts = 0
        while self.range < RANGE_LOW:
            self.range <<= 1
            self.low <<= 1
            shifts += 1
        self.shifts += shifts
        return shifts

    def finish(self):
        """Return the stage data as (value, bit count), most significant bit first."""
        length = 16 + self.shifts
        if self.low >> length:
            raise ModelError("low end overflows the stage data")
        return self.low, length


def fault_bits(residual, fault):
    """Bypass string of a fault, and the index of the nibble whose step raises the error."""
    if fault == CUT_FAULT:
        return [1 if residual < 0 else 0] + [0] * (MAX_PREFIX_ZEROS + 1), 2
    if fault == PREFIX_FAULT:
        if abs(residual) < 2055:
            raise ModelError(f"residual {residual} has fewer than eleven prefix zeros")
        return escape_bits(residual), 2
    if fault == LARGE_FAULT:
        if not 2048 <= abs(residual) <= 2054:
            raise ModelError(f"residual {residual} cannot make an oversize escape")
        bits = escape_bits(residual)
        return bits, len(nibbles(bits)) - 1
    raise ModelError(f"unknown fault {fault}")


class Chunk:
    """One substream's data for one stage."""

    def __init__(self, substream, serial, faulted=False):
        self.substream = substream
        self.serial = serial
        self.coder = RangeEncoder()
        self.position = 0
        self.faulted = faulted
        self.pending = 16
        self.job_ends = []
        self.escapes = 0

    # Count bits as a decoder without the fault would take them, because that places the beats
    def step(self, symbol, cdf):
        self.position += self.pending + self.coder.encode(symbol, cdf)
        self.pending = 0

    def code_job(self, key, residual, cdf, fault=None):
        if fault is None and -7 <= residual <= 7:
            self.step(residual + 7, cdf)
            self.job_ends.append((key, self.position))
            return

        # Build the bypass string, good or deliberately bad
        if fault is None:
            if abs(residual) > MAX_RESIDUAL:
                raise ModelError(f"residual {residual} is out of range")
            bits, error_step = escape_bits(residual), None
        else:
            bits, error_step = fault_bits(residual, fault)

        self.escapes += fault is None and not self.faulted
        self.step(ESCAPE, cdf)
        for index, nibble in enumerate(nibbles(bits)):
            self.step(nibble, UNIFORM_CDF)
            if index == error_step:
                self.faulted = True
        self.job_ends.append((key, self.position))

    def beats(self):
        """Return [(key, substream, serial, index, data)] for the padded stage data."""
        value, length = self.coder.finish()
        if length != self.position:
            raise ModelError(f"decoder would take {self.position} of {length} bits")
        count = -(-length // BEAT_BITS)
        padded = value << (count * BEAT_BITS - length)
        result = []
        for index in range(count):
            start = index * BEAT_BITS
            data = (padded >> ((count - 1 - index) * BEAT_BITS)) & ((1 << BEAT_BITS) - 1)
            key = next((key for key, end in self.job_ends if end > start), None)
            if key is None:
                raise ModelError(f"substream {self.substream}: beat {index} holds no bit that is taken")
            result.append((key, self.substream, self.serial, index, data))
        self.length = length
        self.padded_length = count * BEAT_BITS
        return result


class Encoder:
    """Encode the images of one case and keep the beats in lookahead order."""

    def __init__(self):
        self.vector_count = 0
        self.pending_beats = []
        self.chunks = {}
        self.chunk_serial = 0
        self.errored = set()
        self.silent = set()
        self.first_error = None
        self.expected = []
        self.stats = {"vectors": 0, "coded": 0, "escapes": 0, "stage_bits": 0,
                      "padded_bits": 0, "beats": 0}
        self.image = None
        self.image_count = 0
        self.chunk_lengths = []

    def begin_image(self, threshold, stage_vectors, class_map, cdfs):
        if self.image is not None:
            self.end_image()
        self.image = {"threshold": threshold, "stage_length": stage_vectors or 65536,
                      "class_map": list(class_map), "cdfs": [list(c) for c in cdfs]}
        self.pointer = 0
        self.image_vectors = 0
        self.image_count += 1

    def close_stage(self):
        stage = (self.image_vectors - 1) // self.image["stage_length"] if self.image_vectors else 0
        for chunk in self.chunks.values():
            self.pending_beats += chunk.beats()
            self.chunk_lengths.append((self.image_count - 1, stage, chunk.substream, chunk.length))
            self.stats["stage_bits"] += chunk.length
            self.stats["padded_bits"] += chunk.padded_length
            self.stats["escapes"] += chunk.escapes
        self.chunks = {}

    def end_image(self):
        self.close_stage()
        self.image = None

    def code_vector(self, scales, residuals, faults=None):
        """Code one vector. Return the residuals that the decoder will deliver."""
        image = self.image
        faults = faults or {}
        if self.image_vectors % image["stage_length"] == 0:
            self.close_stage()
        self.image_vectors += 1

        coded = [i for i in range(POSITIONS) if scales[i] >= image["threshold"]]
        delivered = [0] * POSITIONS
        for rank, position in enumerate(coded):
            substream = (self.pointer + rank) % SUBSTREAMS
            if substream in self.silent:
                continue
            key = (self.vector_count, rank)
            chunk = self.chunks.get(substream)
            if chunk is None:
                chunk = Chunk(substream, self.chunk_serial, substream in self.errored)
                self.chunk_serial += 1
                self.chunks[substream] = chunk
            cdf = image["cdfs"][image["class_map"][scales[position]]]
            fault = faults.get(position)
            if fault and substream in self.errored:
                raise ModelError(f"second fault on substream {substream}")
            chunk.code_job(key, residuals[position], cdf, fault)

            # Go on writing the substream after a fault, except after a cut one
            if fault:
                self.errored.add(substream)
                if fault == CUT_FAULT:
                    self.silent.add(substream)
                if self.first_error is None:
                    self.first_error = substream
            elif substream not in self.errored:
                delivered[position] = residuals[position]
        for position in faults:
            if position not in coded:
                raise ModelError(f"fault at skipped position {position}")

        self.pointer = (self.pointer + len(coded)) % SUBSTREAMS
        self.vector_count += 1
        self.stats["vectors"] += 1
        self.stats["coded"] += len(coded)
        self.expected.append(delivered)
        return delivered

    def beats(self):
        """All beats in lookahead order, as bs.hex words."""
        if self.image is not None:
            self.end_image()
        # Place each beat by the symbol that first needs the beat two before it
        previous = {}
        placed = []
        for beat in sorted(self.pending_beats, key=lambda beat: (beat[1], beat[2], beat[3])):
            substream = beat[1]
            needs = previous.setdefault(substream, [])
            lead = needs[-(BEAT_PLACES - 1)] if len(needs) >= BEAT_PLACES - 1 else (-1, -1)
            placed.append((lead, *beat))
            needs.append(beat[0])
        ordered = [entry[1:] for entry in sorted(placed, key=lambda entry: (entry[0], *entry[1:5]))]
        self.stats["beats"] = len(ordered)
        return [pack_beat(substream, data) for _, substream, _, _, data in ordered]
