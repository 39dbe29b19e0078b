# Iksano-ROI reference model

import numpy as np


FRAME_WIDTH = 96
FRAME_HEIGHT = 54
TILES_ACROSS = 12
TILES_DOWN = 7
TILE_COUNT = TILES_ACROSS * TILES_DOWN
TILE_SIZE = 16
BANK_WORDS = 256
MAP_WORDS = 255
BLOCKS_ACROSS = 60
BLOCKS_DOWN = 34
TRACKS = 16
CAMERAS = 8

ID_VALUE = 0x524F4902

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_STATUS = 0x02
ADDRESS_ERROR_CLEAR = 0x03
ADDRESS_IRQ_ACK = 0x04
ADDRESS_MAP_RELEASE = 0x05
ADDRESS_WEIGHT_WORDS = 0x06
ADDRESS_THRESHOLD = 0x07
ADDRESS_GATE = 0x08
ADDRESS_RETIRE = 0x09
ADDRESS_OFFSET = 0x0A
ADDRESS_BUDGET = 0x0B
ADDRESS_FRAME_COUNT = 0x0C
ADDRESS_LAYER = (0x10, 0x11, 0x12)

# Writable registers and the bits that they keep
REGISTER_MASKS = {
    ADDRESS_CONTROL: 0x3,
    ADDRESS_WEIGHT_WORDS: 0x1FF,
    ADDRESS_THRESHOLD: 0xFFFF,
    ADDRESS_GATE: 0xFF,
    ADDRESS_RETIRE: 0xF,
    ADDRESS_OFFSET: 0xFFFF,
    ADDRESS_BUDGET: 0xFFF,
    ADDRESS_LAYER[0]: 0xFFFF7FFF,
    ADDRESS_LAYER[1]: 0xFFFF7FFF,
    ADDRESS_LAYER[2]: 0xFFFF7FFF,
}


def to_signed(value, bits):
    """Read the low `bits` of value as two's complement."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def check_int8(value):
    value = int(value)
    if not -128 <= value <= 127:
        raise ValueError(f"{value} is not INT8")
    return value


# Requantizer

def requantize(acc, bias, scale, shift, relu):
    """Convert one accumulator value to INT8 (shift is S, 16 to 31)."""
    if not 16 <= shift <= 31:
        raise ValueError(f"shift {shift} outside 16 to 31")
    # Keep the rounding add exact. At S = 31 with acc + bias near 2^24 it needs
    # 42 bits, a case that the array's sums never reach.
    product = (int(acc) + int(bias)) * int(scale)
    rounded = (product + (1 << (shift - 1))) >> shift
    if relu and rounded < 0:
        rounded = 0
    return min(127, max(-128, rounded))


def requantize_array(acc, bias, scale, shift, relu):
    """Vector form of requantize; bias and scale broadcast over the last axis."""
    product = (np.asarray(acc, dtype=np.int64) + np.asarray(bias, dtype=np.int64)) * np.asarray(scale, dtype=np.int64)
    rounded = (product + (1 << (shift - 1))) >> shift
    if relu:
        rounded = np.maximum(rounded, 0)
    return np.clip(rounded, -128, 127)


# Layer register

def pack_layer_register(c_in, c_out, relu, shift, weight_base, constant_base):
    """Return the 32-bit LAYERn register value (shift is S, 16 to 31)."""
    if not (1 <= c_in <= 16 and 1 <= c_out <= 16 and 16 <= shift <= 31):
        raise ValueError("layer outside 1 to 16 channels or shift 16 to 31")
    return ((c_in - 1)
            | (c_out - 1) << 5
            | int(bool(relu)) << 10
            | (shift - 16) << 11
            | (weight_base & 0xFF) << 16
            | (constant_base & 0xFF) << 24)


def unpack_layer_register(value):
    """Return dict c_in, c_out, relu, shift, weight_base, constant_base."""
    return {
        "c_in": (value & 0x1F) + 1,
        "c_out": (value >> 5 & 0x1F) + 1,
        "relu": bool(value >> 10 & 1),
        "shift": (value >> 11 & 0xF) + 16,
        "weight_base": value >> 16 & 0xFF,
        "constant_base": value >> 24 & 0xFF,
    }


def as_layer(layer):
    if isinstance(layer, dict):
        return layer
    return unpack_layer_register(int(layer))


# Weight and constant words

def passes(c_out):
    return (c_out + 7) // 8


def layer_weight_words(c_in, c_out):
    """Return the number of weight words that a layer takes."""
    if c_out > 4:
        return passes(c_out) * 9 * ((c_in + 1) // 2)
    return 9 * ((c_in + 3) // 4)


def weight_slot(c_in, c_out, weight_base, o, c, t):
    """Return (address, low bit) of weight w[o][c] at tap t."""
    # Wrap word addresses at 256, as the bank address is 8 bits wide.
    if c_out > 4:
        words = (c_in + 1) // 2
        pass_index, lane = divmod(o, 8)
        address = weight_base + (9 * pass_index + t) * words + c // 2
        bit = 64 * (c % 2) + 8 * lane
    else:
        words = (c_in + 3) // 4
        address = weight_base + t * words + c // 4
        bit = 32 * (c % 4) + 8 * o
    return address % BANK_WORDS, bit


def constant_slot(constant_base, o):
    """Return (address, low bit) of the bias of channel o; the scale follows at +24."""
    pass_index, k = divmod(o, 8)
    address = constant_base + 3 * pass_index + k // 3
    return address % BANK_WORDS, 40 * (k % 3)


def pack_weights(weights, c_in, c_out, weight_base):
    """Return {address: 128-bit word} for weights[o][c][ky][kx]."""
    weights = np.asarray(weights)
    words = {}
    for address_offset in range(layer_weight_words(c_in, c_out)):
        words[(weight_base + address_offset) % BANK_WORDS] = 0
    for o in range(c_out):
        for c in range(c_in):
            for ky in range(3):
                for kx in range(3):
                    value = check_int8(weights[o][c][ky][kx])
                    address, bit = weight_slot(c_in, c_out, weight_base, o, c, 3 * ky + kx)
                    words[address] |= (value & 0xFF) << bit
    return words


def pack_constants(bias, scale, c_out, constant_base):
    """Return {address: 128-bit word} of the bias and scale words."""
    words = {}
    for address_offset in range(3 * passes(c_out)):
        words[(constant_base + address_offset) % BANK_WORDS] = 0
    for o in range(c_out):
        bias_value = int(bias[o])
        scale_value = int(scale[o])
        if not -(1 << 23) <= bias_value < 1 << 23:
            raise ValueError(f"bias {bias_value} is not 24-bit signed")
        if not 0 <= scale_value < 1 << 16:
            raise ValueError(f"scale {scale_value} is not 16-bit unsigned")
        address, bit = constant_slot(constant_base, o)
        words[address] |= (bias_value & 0xFFFFFF) << bit | scale_value << (bit + 24)
    return words


def unpack_weights(weight_bank, layer):
    """Return the int64 array w[o][c][ky][kx] decoded from the bank."""
    layer = as_layer(layer)
    c_in = layer["c_in"]
    c_out = layer["c_out"]
    weights = np.zeros((c_out, c_in, 3, 3), dtype=np.int64)
    for o in range(c_out):
        for c in range(c_in):
            for t in range(9):
                address, bit = weight_slot(c_in, c_out, layer["weight_base"], o, c, t)
                weights[o, c, t // 3, t % 3] = to_signed(weight_bank[address] >> bit, 8)
    return weights


def unpack_constants(weight_bank, layer):
    """Return (bias, scale), two lists of c_out ints decoded from the bank."""
    layer = as_layer(layer)
    bias = []
    scale = []
    for o in range(layer["c_out"]):
        address, bit = constant_slot(layer["constant_base"], o)
        word = weight_bank[address]
        bias.append(to_signed(word >> bit, 24))
        scale.append(word >> (bit + 24) & 0xFFFF)
    return bias, scale


# Convolution layer

def conv_layer(inp, weight_bank, layer):
    """Run one layer on inp[H][W][16]; return [H-2][W-2][16] INT8."""
    layer = as_layer(layer)
    c_in = layer["c_in"]
    c_out = layer["c_out"]
    # Refuse channel fields of 16 to 31, whose effect on the engine is undefined.
    if c_in > 16 or c_out > 16:
        raise ValueError("a layer has at most 16 input and 16 output channels")
    inp = np.asarray(inp, dtype=np.int64)
    height, width = inp.shape[:2]
    # Use only the slots with c < C_in and o < C_out. Layer 1 inputs 4 to 7 can be
    # non-zero, so an engine that also multiplies unused slots needs them zero.
    weights = unpack_weights(weight_bank, layer)
    bias, scale = unpack_constants(weight_bank, layer)

    # Sum the nine taps over the input channels
    acc = np.zeros((height - 2, width - 2, c_out), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            window = inp[ky:ky + height - 2, kx:kx + width - 2, :c_in]
            acc += window @ weights[:, :, ky, kx].T

    out = np.zeros((height - 2, width - 2, 16), dtype=np.int64)
    out[:, :, :c_out] = requantize_array(acc, bias, scale, layer["shift"], layer["relu"])
    return out


# Frames, tiles and words

def frame_to_tiles(frame):
    """Cut frame[54][96][8] into 84 tiles [16][16][8] in tile order."""
    frame = np.asarray(frame, dtype=np.int64)
    channels = frame.shape[2] if frame.ndim == 3 else 1
    padded = np.zeros((FRAME_HEIGHT + 10, FRAME_WIDTH + 8, 8), dtype=np.int64)
    padded[4:4 + FRAME_HEIGHT, 4:4 + FRAME_WIDTH, :channels] = frame.reshape(FRAME_HEIGHT, FRAME_WIDTH, channels)
    tiles = []
    for ty in range(TILES_DOWN):
        for tx in range(TILES_ACROSS):
            tiles.append(padded[8 * ty:8 * ty + 16, 8 * tx:8 * tx + 16, :].copy())
    return tiles


def tile_beats(tile):
    """Return the 256 64-bit beats of a tile in raster order."""
    beats = []
    for j in range(TILE_SIZE):
        for i in range(TILE_SIZE):
            beat = 0
            for c in range(8):
                beat |= (check_int8(tile[j][i][c]) & 0xFF) << (8 * c)
            beats.append(beat)
    return beats


def bank_word(pixel16):
    """Pack 16 INT8 channels into a 128-bit feature word."""
    word = 0
    for c, value in enumerate(pixel16):
        word |= (check_int8(value) & 0xFF) << (8 * c)
    return word


def unpack_bank_word(word):
    """Unpack a 128-bit feature word into 16 signed ints."""
    return [to_signed(word >> (8 * c), 8) for c in range(16)]


def run_tile(tile, weight_bank, layers):
    """Run the three layers on one tile; return [out1, out2, out3]."""
    source = np.zeros((TILE_SIZE, TILE_SIZE, 16), dtype=np.int64)
    source[:, :, :8] = np.asarray(tile, dtype=np.int64)[:, :, :8]
    outputs = []
    for layer in layers:
        source = conv_layer(source, weight_bank, layer)
        outputs.append(source)
    return outputs


# Detection decoder

def in_frame(x, y):
    return 0 <= x < FRAME_WIDTH and 0 <= y < FRAME_HEIGHT


def decode_tile(out3, tx, ty, threshold_face, threshold_salient):
    """Return the detections of one tile in decoder order."""
    out3 = np.asarray(out3, dtype=np.int64)
    detections = []
    for j in range(1, 9):
        for i in range(1, 9):
            x = 8 * tx - 1 + i
            y = 8 * ty - 1 + j
            if not in_frame(x, y):
                continue
            for kind, threshold in ((0, threshold_face), (1, threshold_salient)):
                score = int(out3[j, i, kind])
                if score < threshold:
                    continue
                peak = True
                for dj in (-1, 0, 1):
                    for di in (-1, 0, 1):
                        if (dj, di) == (0, 0) or not in_frame(x + di, y + dj):
                            continue
                        neighbour = int(out3[j + dj, i + di, kind])
                        earlier = dj < 0 or (dj == 0 and di < 0)
                        if neighbour > score or (earlier and neighbour == score):
                            peak = False
                if peak:
                    detections.append({
                        "class": kind,
                        "x": x,
                        "y": y,
                        "width": max(0, int(out3[j, i, 2])),
                        "height": max(0, int(out3[j, i, 3])),
                        "score": score,
                    })
    return detections


# Tracker

class Tracker:
    """Track table of 8 cameras by 16 entries."""

    def __init__(self):
        self.entries = [[None] * TRACKS for _ in range(CAMERAS)]
        self.valid = [[False] * TRACKS for _ in range(CAMERAS)]
        self.matched = [False] * TRACKS
        self.camera = 0

    def reset(self):
        """Clear the valid and matched flags; the table contents stay."""
        self.valid = [[False] * TRACKS for _ in range(CAMERAS)]
        self.matched = [False] * TRACKS
        self.camera = 0

    def start_frame(self, camera):
        self.camera = camera & (CAMERAS - 1)
        self.matched = [False] * TRACKS

    def detect(self, detection, gate):
        """Match or start a track; return 'match', 'new' or 'drop'."""
        entries = self.entries[self.camera]
        valid = self.valid[self.camera]
        box = {
            "x": 4 * detection["x"],
            "y": 4 * detection["y"],
            "width": 4 * detection["width"],
            "height": 4 * detection["height"],
        }

        # Find the nearest unmatched track of the class
        nearest = None
        nearest_distance = None
        for index in range(TRACKS):
            entry = entries[index]
            if not valid[index] or self.matched[index] or entry["class"] != detection["class"]:
                continue
            distance = abs(entry["x"] - box["x"]) + abs(entry["y"] - box["y"])
            if nearest is None or distance < nearest_distance:
                nearest = index
                nearest_distance = distance

        # Filter the matched track
        if nearest is not None and nearest_distance < 4 * gate:
            entry = entries[nearest]
            for field in ("x", "y", "width", "height"):
                entry[field] += (box[field] - entry[field] + 2) >> 2
            entry["score"] = detection["score"]
            entry["miss"] = 0
            self.matched[nearest] = True
            return "match"

        # Start a track in the first free entry
        for index in range(TRACKS):
            if not valid[index]:
                entries[index] = dict(box, score=detection["score"], miss=0, **{"class": detection["class"]})
                valid[index] = True
                self.matched[index] = True
                return "new"
        return "drop"

    def end_frame(self, retire):
        # Retire once the miss count reaches the limit; a count already above a
        # lowered limit also retires, so the 4-bit count never wraps.
        limit = max(1, retire & 0xF)
        for index in range(TRACKS):
            if self.valid[self.camera][index] and not self.matched[index]:
                entry = self.entries[self.camera][index]
                entry["miss"] += 1
                if entry["miss"] >= limit:
                    self.valid[self.camera][index] = False

    def tracks(self, camera):
        """Return the valid tracks of a camera as dicts, in entry order."""
        return [dict(self.entries[camera][index], index=index)
                for index in range(TRACKS) if self.valid[camera][index]]

    def track_word(self, camera, index):
        """Return the 64-bit track table word of an entry."""
        entry = self.entries[camera][index]
        if entry is None:
            return 0
        return (entry["x"]
                | entry["y"] << 9
                | entry["width"] << 17
                | entry["height"] << 26
                | (entry["score"] & 0xFF) << 35
                | (entry["miss"] & 0xF) << 43
                | entry["class"] << 47)


# Map builder

def block_range(centre, size, limit):
    low = max(0, centre - (size >> 1))
    high = min(limit, centre + (size >> 1))
    return (5 * low) // 32, (5 * high) // 32


def build_map(tracks_of_camera, offset_face, offset_salient, budget):
    """Return (255 map words, k) for a camera's valid tracks."""
    tracks = [track for track in tracks_of_camera if track.get("valid", True)]
    offsets = [offset_face if track["class"] == 0 else offset_salient for track in tracks]

    # Find the smallest shift that fits the budget
    k = 0
    while k < 8 and sum(abs(offset) >> k for offset in offsets) > budget:
        k += 1

    # Keep the strongest offset in each block
    blocks = [0] * (BLOCKS_ACROSS * BLOCKS_DOWN)
    for track, offset in zip(tracks, offsets):
        value = (abs(offset) >> k) * (1 if offset >= 0 else -1)
        bx0, bx1 = block_range(track["x"], track["width"], 383)
        by0, by1 = block_range(track["y"], track["height"], 215)
        for by in range(by0, by1 + 1):
            for bx in range(bx0, bx1 + 1):
                block = BLOCKS_ACROSS * by + bx
                current = blocks[block]
                if abs(value) > abs(current) or (abs(value) == abs(current) and value < current):
                    blocks[block] = value

    # Pack eight blocks a word
    words = []
    for word_index in range(MAP_WORDS):
        word = 0
        for slot in range(8):
            word |= (blocks[8 * word_index + slot] & 0xFF) << (8 * slot)
        words.append(word)
    return words, k


# Engine at frame level

class Engine:
    """The whole block at frame level."""

    def __init__(self):
        self.weight_bank = [0] * BANK_WORDS
        self.maps = [[0] * MAP_WORDS, [0] * MAP_WORDS]
        self.tracker = Tracker()
        self.reset_core()

    def reset_core(self):
        """Clear what a core reset clears; SRAM contents stay."""
        self.registers = {address: 0 for address in REGISTER_MASKS}
        self.weights_loaded = False
        self.weight_error = False
        self.pixel_error = False
        self.pending = False
        self.frame_active = False
        self.back_ready = False
        self.released = True
        self.sequence = 0
        self.frame_count = 0
        self.front = 0
        self.front_camera = 0
        self.back_camera = 0
        self.written = [False, False]
        self.tracker.reset()
        self.detections = []
        self.k = None

    def reset_register(self):
        """A register reset leaves every core-side state as it is."""

    def write_register(self, address, value):
        address &= 0xFF
        value &= 0xFFFFFFFF
        if address in REGISTER_MASKS:
            self.registers[address] = value & REGISTER_MASKS[address]
        elif address == ADDRESS_ERROR_CLEAR:
            if value >> 1 & 1:
                self.weight_error = False
            if value >> 2 & 1:
                self.pixel_error = False
        elif address == ADDRESS_IRQ_ACK:
            if value & 0xFF == self.sequence:
                self.pending = False
        elif address == ADDRESS_MAP_RELEASE:
            if value & 0xFF == self.sequence:
                self.released = True
                self.try_swap()

    def read_register(self, address):
        # Write-only registers read zero like unlisted ones.
        address &= 0xFF
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_STATUS:
            return self.status()
        if address == ADDRESS_FRAME_COUNT:
            return self.frame_count
        return self.registers.get(address, 0)

    def status(self):
        # Leave bits 7 and 19 clear, since loads and tiles never stay open between calls.
        return (int(self.weights_loaded)
                | int(self.weight_error) << 1
                | int(self.pixel_error) << 2
                | int(self.pending) << 3
                | int(self.frame_active) << 4
                | int(self.back_ready) << 5
                | int(self.released) << 6
                | self.sequence << 8
                | self.front_camera << 16)

    def irq(self):
        control = self.registers[ADDRESS_CONTROL]
        frame_term = self.pending and control & 1
        error_term = (self.weight_error or self.pixel_error) and control & 2
        return int(bool(frame_term or error_term))

    def load_weights(self, beats, last=None):
        """Run one weight load; wgt_tlast is on beat `last` (default the final one)."""
        if self.frame_active:
            raise RuntimeError("wgt_tready is low during an active frame")
        if last is None:
            last = len(beats) - 1
        if last != len(beats) - 1:
            raise ValueError("beats after wgt_tlast belong to another load")
        # A count of 0 can never end correctly, and words past 255 wrap to 0.
        count = self.registers[ADDRESS_WEIGHT_WORDS]
        self.weights_loaded = False

        # Write a word on its second beat; a lone first half at the end is lost.
        low = 0
        for index, beat in enumerate(beats):
            if index >= 2 * count:
                continue
            if index % 2 == 0:
                low = beat & 0xFFFFFFFFFFFFFFFF
            else:
                self.weight_bank[(index // 2) % BANK_WORDS] = low | (beat & 0xFFFFFFFFFFFFFFFF) << 64

        if last == 2 * count - 1:
            self.weights_loaded = True
        else:
            self.weight_error = True

    def layers(self):
        return [unpack_layer_register(self.registers[address]) for address in ADDRESS_LAYER]

    def run_frame(self, camera, frame):
        """Run a whole frame; return the 255 words of the map it built."""
        if self.frame_active:
            raise RuntimeError("the previous frame waits for a map release")
        if not self.weights_loaded:
            raise RuntimeError("no tile starts until the weights are loaded")
        camera &= CAMERAS - 1
        self.frame_active = True
        self.tracker.start_frame(camera)
        layers = self.layers()
        threshold = self.registers[ADDRESS_THRESHOLD]
        threshold_face = to_signed(threshold, 8)
        threshold_salient = to_signed(threshold >> 8, 8)
        gate = self.registers[ADDRESS_GATE]

        # Run, decode and track each tile
        self.detections = []
        for index, tile in enumerate(frame_to_tiles(frame)):
            ty, tx = divmod(index, TILES_ACROSS)
            out3 = run_tile(tile, self.weight_bank, layers)[2]
            for detection in decode_tile(out3, tx, ty, threshold_face, threshold_salient):
                result = self.tracker.detect(detection, gate)
                self.detections.append(dict(detection, result=result))

        # Close the frame and build the back map
        self.tracker.end_frame(self.registers[ADDRESS_RETIRE])
        offset = self.registers[ADDRESS_OFFSET]
        words, self.k = build_map(self.tracker.tracks(camera),
                                  to_signed(offset, 8), to_signed(offset >> 8, 8),
                                  self.registers[ADDRESS_BUDGET])
        back = 1 - self.front
        self.maps[back] = words
        self.written[back] = True
        self.back_camera = camera
        self.back_ready = True
        self.try_swap()
        return words

    def try_swap(self):
        if not (self.back_ready and self.released):
            return
        self.front = 1 - self.front
        self.front_camera = self.back_camera
        self.sequence = (self.sequence + 1) & 0xFF
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.released = False
        self.back_ready = False
        self.frame_active = False
        self.pending = True

    def read_map(self, address):
        address &= 0xFF
        if address >= MAP_WORDS or not self.written[self.front]:
            return 0
        return self.maps[self.front][address]


# Reference network

REFERENCE_SHAPES = ((4, 16, True), (16, 16, True), (16, 4, False))
REFERENCE_WEIGHT_BASES = (0, 36, 180)
REFERENCE_CONSTANT_BASES = (216, 222, 228)
REFERENCE_WORDS = 231
REFERENCE_INPUT_SPREADS = (24.0, 18.0, 36.0)


def reference_network(seed=1):
    """Return (weights, biases, scales, layers) of the 4-16-16-4 detector."""
    generator = np.random.default_rng(seed)
    weights = []
    biases = []
    scales = []
    layers = []

    # Size each layer for an output spread of about 40 from the expected input spread
    for index, (c_in, c_out, relu) in enumerate(REFERENCE_SHAPES):
        layer_weights = generator.integers(-48, 49, size=(c_out, c_in, 3, 3))
        spread = np.sqrt(9 * c_in) * REFERENCE_INPUT_SPREADS[index] * np.sqrt(np.mean(layer_weights.astype(float) ** 2))
        shift = 31
        while 40.0 * (1 << shift) / spread >= 1 << 16:
            shift -= 1
        scale = [int(round(40.0 * (1 << shift) / spread))] * c_out
        bias = [int(value) for value in generator.integers(-int(spread) // 4, int(spread) // 4 + 1, size=c_out)]
        if not relu:
            # Damp the size channels and centre them near 10 pixels
            layer_weights[2:4] //= 4
            for channel in (2, 3):
                bias[channel] = int(10 * spread / 40.0) - int(np.sum(layer_weights[channel])) * 10
        weights.append(layer_weights)
        biases.append(bias)
        scales.append(scale)
        layers.append({
            "c_in": c_in,
            "c_out": c_out,
            "relu": relu,
            "shift": shift,
            "weight_base": REFERENCE_WEIGHT_BASES[index],
            "constant_base": REFERENCE_CONSTANT_BASES[index],
        })
    return weights, biases, scales, layers


def reference_bank(seed=1):
    """Return (256 weight-bank words, 3 LAYERn register values)."""
    weights, biases, scales, layers = reference_network(seed)
    bank = [0] * BANK_WORDS
    used = set()
    registers = []
    for layer_weights, bias, scale, layer in zip(weights, biases, scales, layers):
        words = pack_weights(layer_weights, layer["c_in"], layer["c_out"], layer["weight_base"])
        words.update(pack_constants(bias, scale, layer["c_out"], layer["constant_base"]))
        for address, word in words.items():
            if address in used:
                raise ValueError(f"reference layers overlap at word {address}")
            used.add(address)
            bank[address] = word
        registers.append(pack_layer_register(**layer))
    return bank, registers


def beats_for_weights(words, count):
    """Return 2 x count 64-bit beats, low half of each word first."""
    beats = []
    for word in words[:count]:
        beats.append(word & 0xFFFFFFFFFFFFFFFF)
        beats.append(word >> 64 & 0xFFFFFFFFFFFFFFFF)
    return beats


def random_frame(seed, channels=4):
    """Return a test frame [54][96][8] with blobs in the first channels."""
    generator = np.random.default_rng(seed)
    rows, columns = np.mgrid[0:FRAME_HEIGHT, 0:FRAME_WIDTH]
    frame = np.zeros((FRAME_HEIGHT, FRAME_WIDTH, 8))
    for channel in range(channels):
        frame[:, :, channel] = generator.normal(0, 12, size=(FRAME_HEIGHT, FRAME_WIDTH))
        for _ in range(6):
            centre_x = generator.uniform(0, FRAME_WIDTH)
            centre_y = generator.uniform(0, FRAME_HEIGHT)
            radius = generator.uniform(2, 8)
            height = generator.uniform(-120, 120)
            frame[:, :, channel] += height * np.exp(-((columns - centre_x) ** 2 + (rows - centre_y) ** 2) / (2 * radius ** 2))
    return np.clip(np.rint(frame), -128, 127).astype(np.int64)
