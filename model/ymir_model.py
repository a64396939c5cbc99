# Ymir-LED reference model

import re
from pathlib import Path

POSITIONS = 16
SUBSTREAMS = 64
TILES = 16
CHANNELS = 160
SCALE_INDICES = 64
CDF_ENTRIES = 15
ESCAPE = 15
BEAT_BITS = 128
BEAT_PLACES = 3
RANGE_START = 0xFFFF
RANGE_LOW = 1 << 15
MAX_PREFIX_ZEROS = 10
MAX_RESIDUAL = 2047
UNIFORM_CDF = [256 * k for k in range(1, 16)]

# Register map
CTRL = 0x000
STATUS = 0x004
THRESHOLD = 0x008
STAGE_VECTORS = 0x00C
CDF_READ_TILE = 0x010
PARAMS = 0x014
CLASS_MAP = 0x040
GAIN = 0x400
CDF = 0x800

# Case file operations
OP_WRITE = 0
OP_WRITE_REFUSED = 1
OP_READ = 2
OP_READ_REFUSED = 3
OP_RUN = 4

# Case file word widths in hex digits
OPS_DIGITS = 12
PAR_DIGITS = 74
BS_DIGITS = 34
LAT_DIGITS = 66


class ModelError(Exception):
    pass


class DeadlockError(ModelError):
    pass


def read_num_classes(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+NUM_CLASSES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ModelError(f"no NUM_CLASSES in {package_path}")
    return int(match.group(1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Word packing

def pack_op(op, address, data):
    return (op << 44) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def unpack_op(word):
    return word >> 44, (word >> 32) & 0xFFF, word & 0xFFFFFFFF


def pack_par(channel, means, scales):
    word = (channel & 0xFF) << 288
    for i in range(POSITIONS):
        word |= ((means[i] & 0xFFF) << (18 * i + 6)) | ((scales[i] & 0x3F) << (18 * i))
    return word


def unpack_par(word):
    means = [signed(word >> (18 * i + 6), 12) for i in range(POSITIONS)]
    scales = [(word >> (18 * i)) & 0x3F for i in range(POSITIONS)]
    return (word >> 288) & 0xFF, means, scales


def pack_beat(substream, data):
    return (substream << 128) | data


def unpack_beat(word):
    return (word >> 128) & 0x3F, word & ((1 << 128) - 1)


def pack_lat(channel, latents):
    word = (channel & 0xFF) << 256
    for i in range(POSITIONS):
        word |= (latents[i] & 0xFFFF) << (16 * i)
    return word


def unpack_lat(word):
    return (word >> 256) & 0xFF, [signed(word >> (16 * i), 16) for i in range(POSITIONS)]


# Hex files

def format_hex(words, digits, title):
    lines = [f"// {title}", f"{len(words):0{digits}x}"]
    for word in words:
        if word < 0 or word >> (4 * digits):
            raise ModelError(f"word {word:#x} does not fit {digits} hex digits")
        lines.append(f"{word:0{digits}x}")
    return "\n".join(lines) + "\n"


def parse_hex(text, digits, name="hex file"):
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//", 1)[0].strip()
        if not line:
            continue
        if len(line) != digits or not re.fullmatch(r"[0-9a-fA-F]+", line):
            raise ModelError(f"{name} line {number}: expected {digits} hex digits, got {line!r}")
        words.append(int(line, 16))
    if not words:
        raise ModelError(f"{name}: no count word")
    if words[0] != len(words) - 1:
        raise ModelError(f"{name}: count says {words[0]}, file holds {len(words) - 1}")
    return words[1:]


def read_hex(path, digits):
    return parse_hex(Path(path).read_text(), digits, str(path))


# Arithmetic

def thresholds(range_, cdf):
    return [0] + [(range_ * c) >> 12 for c in cdf] + [range_]


def reconstruct(mean, residual, gain):
    product = (mean + 16 * residual) * gain
    quotient, remainder = divmod(product, 256)
    if remainder > 128 or (remainder == 128 and quotient % 2):
        quotient += 1
    return max(-32768, min(32767, quotient))


def escape_bits(residual):
    magnitude = abs(residual) - 8
    if magnitude < 0:
        raise ModelError(f"residual {residual} needs no escape")
    zeros = (magnitude + 1).bit_length() - 1
    suffix = magnitude + 1 - (1 << zeros)
    bits = [1 if residual < 0 else 0] + [0] * zeros + [1]
    bits += [(suffix >> (zeros - 1 - i)) & 1 for i in range(zeros)]
    return bits


def nibbles(bits):
    bits = bits + [0] * (-len(bits) % 4)
    return [(bits[i] << 3) | (bits[i + 1] << 2) | (bits[i + 2] << 1) | bits[i + 3]
            for i in range(0, len(bits), 4)]


# Registers

class Registers:
    def __init__(self, num_classes):
        self.num_classes = num_classes
        self.enable = 0
        self.threshold = 0
        self.stage_vectors = 0
        self.cdf_read_tile = 0
        self.class_map = [None] * SCALE_INDICES
        self.gain = [None] * CHANNELS
        self.cdf = [[None] * CDF_ENTRIES for _ in range(num_classes)]
        self.error = 0
        self.error_substream = 0

    def locate(self, address):
        if address & 3:
            return None, None
        if address in (CTRL, STATUS, THRESHOLD, STAGE_VECTORS, CDF_READ_TILE, PARAMS):
            return address, None
        if CLASS_MAP <= address < CLASS_MAP + 4 * 8:
            return CLASS_MAP, (address - CLASS_MAP) // 4
        if GAIN <= address < GAIN + 4 * CHANNELS:
            return GAIN, (address - GAIN) // 4
        if CDF <= address < 0x1000:
            klass, entry = divmod((address - CDF) // 4, 16)
            if klass < self.num_classes and entry < CDF_ENTRIES:
                return CDF, (klass, entry)
        return None, None

    def status(self):
        return 1 | (self.error << 1) | (self.error_substream << 8)

    def read(self, address):
        register, index = self.locate(address)
        if register is None:
            return False, 0
        if register == CTRL:
            return True, self.enable
        if register == STATUS:
            return True, self.status()
        if register == THRESHOLD:
            return True, self.threshold
        if register == STAGE_VECTORS:
            return True, self.stage_vectors
        if register == CDF_READ_TILE:
            return True, self.cdf_read_tile
        if register == PARAMS:
            return True, self.num_classes
        if register == CLASS_MAP:
            entries = self.class_map[8 * index:8 * index + 8]
            if None in entries:
                raise ModelError(f"read of CLASS_MAP word {index} before it was written")
            return True, sum(entry << (4 * e) for e, entry in enumerate(entries))
        if register == GAIN:
            if self.gain[index] is None:
                raise ModelError(f"read of GAIN {index} before it was written")
            return True, self.gain[index]
        klass, entry = index
        if self.cdf[klass][entry] is None:
            raise ModelError(f"read of CDF class {klass} entry {entry} before it was written")
        return True, self.cdf[klass][entry]

    def write(self, address, data):
        """Return (accepted, starts_image)."""
        register, index = self.locate(address)
        if register is None or register in (STATUS, PARAMS):
            return False, False
        if register == CTRL:
            starts = self.enable == 0 and data & 1 == 1
            self.enable = data & 1
            return True, starts
        if self.enable:
            return False, False
        if register == THRESHOLD:
            self.threshold = data & 0x3F
        elif register == STAGE_VECTORS:
            self.stage_vectors = data & 0xFFFF
        elif register == CDF_READ_TILE:
            self.cdf_read_tile = data & 0xF
        elif register == CLASS_MAP:
            entries = [(data >> (4 * e)) & 0xF for e in range(8)]
            if max(entries) >= self.num_classes:
                return False, False
            self.class_map[8 * index:8 * index + 8] = entries
        elif register == GAIN:
            self.gain[index] = data & 0xFFF
        else:
            klass, entry = index
            self.cdf[klass][entry] = data & 0xFFF
        return True, False


# Decoder

class Substream:
    def __init__(self):
        self.held = []
        self.offset = 0
        self.range = RANGE_START
        self.code = 0
        self.error = False
        self.started = False


class YmirModel:
    def __init__(self, num_classes, beats=()):
        self.registers = Registers(num_classes)
        self.port = list(beats)
        self.port_position = 0
        self.substreams = [Substream() for _ in range(SUBSTREAMS)]
        self.pointer = 0
        self.stage_position = 0
        self.errors = []

    def start_image(self):
        self.pointer = 0
        self.stage_position = 0

    def apb_write(self, address, data):
        accepted, starts = self.registers.write(address, data)
        if starts:
            self.start_image()
        return accepted

    def apb_read(self, address):
        return self.registers.read(address)

    # Bit supply

    def fill(self):
        """Accept beats at the port while the head has a free place, as the top does."""
        while self.port_position < len(self.port):
            substream, data = unpack_beat(self.port[self.port_position])
            holder = self.substreams[substream]
            if not holder.error:
                if len(holder.held) >= BEAT_PLACES:
                    return
                holder.held.append(data)
            self.port_position += 1

    def take(self, index, count):
        substream = self.substreams[index]
        self.fill()
        if len(substream.held) * BEAT_BITS - substream.offset < count:
            if self.port_position >= len(self.port):
                raise DeadlockError(f"substream {index} waits for a beat that is not in the stream")
            head, _ = unpack_beat(self.port[self.port_position])
            raise DeadlockError(f"substream {index} waits while stream entry {self.port_position}, "
                                f"for substream {head}, has no free place")
        value = 0
        for _ in range(count):
            bit = (substream.held[0] >> (BEAT_BITS - 1 - substream.offset)) & 1
            value = (value << 1) | bit
            substream.offset += 1
            if substream.offset == BEAT_BITS:
                substream.held.pop(0)
                substream.offset = 0
        return value

    def step(self, index, cdf):
        substream = self.substreams[index]
        edges = thresholds(substream.range, cdf)
        code = substream.code
        symbol = sum(1 for k in range(1, 16) if edges[k] <= code)
        range_ = edges[symbol + 1] - edges[symbol]
        code -= edges[symbol]
        shifts = 0
        while range_ < RANGE_LOW:
            range_ <<= 1
            shifts += 1
        substream.code = (code << shifts) | self.take(index, shifts)
        substream.range = range_
        return symbol

    def raise_error(self, index):
        substream = self.substreams[index]
        substream.error = True
        substream.held = []
        substream.offset = 0
        self.errors.append(index)
        if not self.registers.error:
            self.registers.error = 1
            self.registers.error_substream = index

    def decode_job(self, index, cdf, first):
        substream = self.substreams[index]
        if substream.error:
            return 0

        # Start the stage on a beat edge
        self.fill()
        if first:
            if substream.offset:
                substream.held.pop(0)
                substream.offset = 0
            substream.range = RANGE_START
            substream.code = self.take(index, 16)
            if substream.code >= substream.range:
                raise ModelError(f"substream {index}: stage starts with code value {substream.code:#x}")

        symbol = self.step(index, cdf)
        if symbol != ESCAPE:
            return symbol - 7

        # Read the bypass string a nibble at a time
        sign = None
        zeros = 0
        suffix_left = None
        suffix = 0
        while suffix_left != 0:
            nibble = self.step(index, UNIFORM_CDF)
            for shift in (3, 2, 1, 0):
                bit = (nibble >> shift) & 1
                if sign is None:
                    sign = bit
                elif suffix_left is None:
                    if bit:
                        suffix_left = zeros
                    else:
                        zeros += 1
                        if zeros > MAX_PREFIX_ZEROS:
                            self.raise_error(index)
                            return 0
                elif suffix_left:
                    suffix = (suffix << 1) | bit
                    suffix_left -= 1

        magnitude = 8 + (1 << zeros) - 1 + suffix
        if magnitude > MAX_RESIDUAL:
            self.raise_error(index)
            return 0
        return -magnitude if sign else magnitude

    def run(self, words):
        registers = self.registers
        if not registers.enable:
            raise ModelError("vectors sent while CTRL.ENABLE is 0")
        stage_length = registers.stage_vectors or 65536
        latents = []
        for word in words:
            channel, means, scales = unpack_par(word)

            # Open a new stage
            if self.stage_position == 0:
                for substream in self.substreams:
                    substream.started = False
            self.stage_position = (self.stage_position + 1) % stage_length

            # Deal the coded positions
            coded = [i for i in range(POSITIONS) if scales[i] >= registers.threshold]
            residuals = [0] * POSITIONS
            for rank, position in enumerate(coded):
                index = (self.pointer + rank) % SUBSTREAMS
                klass = registers.class_map[scales[position]]
                if klass is None:
                    raise ModelError(f"CLASS_MAP entry {scales[position]} used before it was written")
                cdf = registers.cdf[klass]
                if None in cdf:
                    raise ModelError(f"CDF of class {klass} used before it was written")
                if any(cdf[k] > cdf[k + 1] for k in range(CDF_ENTRIES - 1)):
                    raise ModelError(f"CDF of class {klass} decreases")
                first = not self.substreams[index].started
                self.substreams[index].started = True
                residuals[position] = self.decode_job(index, cdf, first)
            self.pointer = (self.pointer + len(coded)) % SUBSTREAMS

            # Reconstruct
            if channel < CHANNELS:
                gain = registers.gain[channel]
                if gain is None:
                    raise ModelError(f"GAIN of channel {channel} used before it was written")
            else:
                gain = 0
            values = [reconstruct(means[i], residuals[i], gain) for i in range(POSITIONS)]
            latents.append(pack_lat(channel, values))
        return latents

    def leftover_beats(self):
        """Count the beats that no job took a bit of, except those of substreams in error."""
        self.fill()
        left = 0
        for position in range(self.port_position, len(self.port)):
            substream, _ = unpack_beat(self.port[position])
            left += not self.substreams[substream].error
        for substream in self.substreams:
            left += len(substream.held) - (1 if substream.offset else 0)
        return left


def run_case(num_classes, ops, pars, beats, progress=None):
    """Decode one case. Return (latent words, list of problems)."""
    model = YmirModel(num_classes, beats)
    latents = []
    problems = []
    next_par = 0
    for number, word in enumerate(ops):
        op, address, data = unpack_op(word)
        where = f"op {number} ({op}, {address:#05x})"
        if op in (OP_WRITE, OP_WRITE_REFUSED):
            accepted = model.apb_write(address, data)
            if accepted != (op == OP_WRITE):
                problems.append(f"{where}: write {'accepted' if accepted else 'refused'}")
        elif op in (OP_READ, OP_READ_REFUSED):
            accepted, value = model.apb_read(address)
            if accepted != (op == OP_READ):
                problems.append(f"{where}: read {'accepted' if accepted else 'refused'}")
            elif op == OP_READ and value != data:
                problems.append(f"{where}: read {value:#x}, case expects {data:#x}")
        elif op == OP_RUN:
            if next_par + data > len(pars):
                raise ModelError(f"{where}: runs past the end of par.hex")
            latents += model.run(pars[next_par:next_par + data])
            next_par += data
            if progress:
                progress(f"{where}: {data} vectors decoded")
        else:
            raise ModelError(f"{where}: unknown operation")
    if next_par != len(pars):
        problems.append(f"{len(pars) - next_par} vectors of par.hex never sent")
    left = model.leftover_beats()
    if left:
        problems.append(f"{left} beats never taken")
    return latents, problems
