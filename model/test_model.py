# Reference model self-test

import os
import sys
import time
import traceback
from fractions import Fraction
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import iksano_model as model


def quarter(value):
    return 4 * value


# Requantizer

def exact_requantize(acc, bias, scale, shift, relu):
    value = Fraction((acc + bias) * scale, 1 << shift) + Fraction(1, 2)
    rounded = value.numerator // value.denominator
    if relu:
        rounded = max(0, rounded)
    return min(127, max(-128, rounded))


def test_requantize_corners():
    # Check ties at one half for both shift limits
    for shift in (16, 31):
        half = 1 << (shift - 1)
        cases = [
            (half, 1), (-half, 0), (3 * half, 2), (-3 * half, -1),
            (half - 1, 0), (-half - 1, -1), (255 * half, 127), (-257 * half, -128),
            (-255 * half, -127),
        ]
        for product, expected in cases:
            scale = 1 << 15
            if product % scale:
                scale = 1
            acc = product // scale
            assert model.requantize(acc, 0, scale, shift, False) == expected, (shift, product)

    # Check saturation at both ends, with and without ReLU
    top = (1 << 23) - 1
    assert model.requantize(top, top, 0xFFFF, 16, False) == 127
    assert model.requantize(-top - 1, -top - 1, 0xFFFF, 16, False) == -128
    assert model.requantize(-top - 1, -top - 1, 0xFFFF, 31, False) == -128
    assert model.requantize(-top - 1, -top - 1, 0xFFFF, 31, True) == 0
    assert model.requantize(top, top, 0xFFFF, 31, True) == 127
    assert model.requantize(100, -101, 1 << 16, 16, True) == 0
    assert model.requantize(100, -101, 1 << 16, 16, False) == -1
    assert model.requantize(-100, 137, 1 << 16, 16, True) == 37
    assert model.requantize(5, 0, 0, 20, False) == 0

    # Compare with exact rational rounding
    generator = np.random.default_rng(3)
    for _ in range(3000):
        acc = int(generator.integers(-(1 << 23), 1 << 23))
        bias = int(generator.integers(-(1 << 23), 1 << 23))
        scale = int(generator.integers(0, 1 << 16))
        shift = int(generator.integers(16, 32))
        relu = bool(generator.integers(0, 2))
        assert model.requantize(acc, bias, scale, shift, relu) == exact_requantize(acc, bias, scale, shift, relu)
        assert int(model.requantize_array(acc, bias, scale, shift, relu)) == exact_requantize(acc, bias, scale, shift, relu)


# Registers and word layouts

def test_layer_register():
    value = model.pack_layer_register(16, 4, False, 31, 180, 228)
    assert value == 15 | 3 << 5 | 0 << 10 | 15 << 11 | 180 << 16 | 228 << 24
    assert model.unpack_layer_register(value) == {
        "c_in": 16, "c_out": 4, "relu": False, "shift": 31, "weight_base": 180, "constant_base": 228}
    assert model.unpack_layer_register(model.pack_layer_register(1, 16, True, 16, 0, 255))["relu"] is True


def test_weight_layouts():
    # Place one weight in the 8x2 layout
    weights = np.zeros((16, 5, 3, 3), dtype=int)
    weights[9, 3, 1, 2] = -1
    words = model.pack_weights(weights, 5, 16, 10)
    assert len(words) == 2 * 9 * 3
    assert [address for address, word in words.items() if word] == [10 + (9 + 5) * 3 + 1]
    assert words[10 + 43] == 0xFF << 72

    # Place one weight in the 4x4 layout
    weights = np.zeros((3, 6, 3, 3), dtype=int)
    weights[2, 5, 2, 0] = 5
    words = model.pack_weights(weights, 6, 3, 250)
    assert len(words) == 18
    assert words[(250 + 6 * 2 + 1) % 256] == 5 << 48

    # Place the constants of channel 10
    bias = [0] * 16
    scale = [0] * 16
    bias[10] = -2
    scale[10] = 0xBEEF
    words = model.pack_constants(bias, scale, 16, 40)
    assert sorted(words) == list(range(40, 46))
    assert words[43] == (0xFFFFFE << 80) | (0xBEEF << 104)
    bias, scale = model.unpack_constants([words.get(address, 0) for address in range(256)],
                                         {"c_out": 16, "constant_base": 40})
    assert bias[10] == -2 and scale[10] == 0xBEEF

    # Check the word and beat packing
    pixel = list(range(-8, 8))
    assert model.unpack_bank_word(model.bank_word(pixel)) == pixel
    assert model.bank_word([1] + [0] * 14 + [-1]) == 1 | 0xFF << 120
    words = [(index << 64) | (0x1000 + index) for index in range(4)]
    assert model.beats_for_weights(words, 3) == [0x1000, 0, 0x1001, 1, 0x1002, 2]


def direct_layer(inp, weights, bias, scale, shift, relu):
    height, width = inp.shape[:2]
    c_out, c_in = weights.shape[:2]
    out = np.zeros((height - 2, width - 2, 16), dtype=np.int64)
    for j in range(height - 2):
        for i in range(width - 2):
            window = inp[j:j + 3, i:i + 3, :c_in]
            for o in range(c_out):
                acc = int(np.sum(window.transpose(2, 0, 1) * weights[o]))
                out[j, i, o] = model.requantize(acc, bias[o], scale[o], shift, relu)
    return out


def test_layer_against_direct_convolution():
    generator = np.random.default_rng(11)
    shapes = [(16, 16, 0), (4, 16, 200), (5, 12, 17), (16, 4, 180), (3, 3, 240), (1, 1, 0), (7, 9, 100)]
    for c_in, c_out, weight_base in shapes:
        weights = generator.integers(-128, 128, size=(c_out, c_in, 3, 3))
        bias = generator.integers(-(1 << 23), 1 << 23, size=c_out)
        scale = generator.integers(0, 1 << 16, size=c_out)
        constant_base = (weight_base + model.layer_weight_words(c_in, c_out)) % 256
        bank = [0] * 256
        for address, word in model.pack_weights(weights, c_in, c_out, weight_base).items():
            bank[address] = word
        for address, word in model.pack_constants(bias, scale, c_out, constant_base).items():
            bank[address] = word
        layer = model.unpack_layer_register(
            model.pack_layer_register(c_in, c_out, c_in % 2 == 0, 31 - c_out % 4, weight_base, constant_base))
        assert np.array_equal(model.unpack_weights(bank, layer), weights)
        inp = generator.integers(-128, 128, size=(8, 7, 16))
        out = model.conv_layer(inp, bank, layer)
        assert out.shape == (6, 5, 16)
        assert np.array_equal(out, direct_layer(inp, weights, bias, scale, layer["shift"], layer["relu"])), (c_in, c_out)
        assert not out[:, :, c_out:].any()
        print(f"  layer {c_in} to {c_out} at base {weight_base} matches")


def test_tiles():
    frame = np.arange(54 * 96 * 8).reshape(54, 96, 8) % 251 - 125
    tiles = model.frame_to_tiles(frame)
    assert len(tiles) == 84
    for index, tile in enumerate(tiles):
        ty, tx = divmod(index, 12)
        for j in (0, 5, 15):
            for i in (0, 3, 15):
                x = 8 * tx - 4 + i
                y = 8 * ty - 4 + j
                expected = frame[y, x] if 0 <= x < 96 and 0 <= y < 54 else np.zeros(8)
                assert np.array_equal(tile[j, i], expected)
    beats = model.tile_beats(tiles[13])
    assert len(beats) == 256
    assert beats[16 * 2 + 3] == model.bank_word(list(tiles[13][2, 3]) + [0] * 8)


# Detection decoder

def frame_peaks(scores, threshold):
    found = []
    for y in range(54):
        for x in range(96):
            score = scores[y, x]
            if score < threshold:
                continue
            keep = True
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    if (dy, dx) == (0, 0) or not (0 <= x + dx < 96 and 0 <= y + dy < 54):
                        continue
                    earlier = dy < 0 or (dy == 0 and dx < 0)
                    neighbour = scores[y + dy, x + dx]
                    if neighbour > score or (earlier and neighbour == score):
                        keep = False
            if keep:
                found.append((x, y))
    return found


def decode_frame(scores, outside_value):
    detections = []
    for ty in range(7):
        for tx in range(12):
            out3 = np.full((10, 10, 16), outside_value, dtype=np.int64)
            for j in range(10):
                for i in range(10):
                    x = 8 * tx - 1 + i
                    y = 8 * ty - 1 + j
                    if 0 <= x < 96 and 0 <= y < 54:
                        out3[j, i, 0] = scores[y, x]
                        out3[j, i, 1] = -128
                        out3[j, i, 2] = 3
                        out3[j, i, 3] = -7
            detections.extend(model.decode_tile(out3, tx, ty, 10, 127))
    return detections


def test_decoder():
    scores = np.zeros((54, 96), dtype=np.int64)

    # Place a 2x2 plateau of 127
    scores[20:22, 30:32] = 127

    # Place peaks on each side of tile borders
    scores[10, 7] = 90
    scores[10, 8] = 89
    scores[30, 15] = 60
    scores[30, 16] = 60
    scores[23, 50] = 70
    scores[24, 50] = 71

    # Place peaks on every frame edge
    scores[0, 0] = 50
    scores[53, 95] = 50
    scores[53, 40] = 40
    scores[5, 95] = 45

    # Fill a random field away from the cases
    generator = np.random.default_rng(5)
    scores[40:50, 60:90] = generator.integers(-128, 128, size=(10, 30))

    for outside_value in (127, -128):
        detections = decode_frame(scores, outside_value)
        positions = [(detection["x"], detection["y"]) for detection in detections]
        assert sorted(positions) == sorted(frame_peaks(scores, 10)), outside_value
        assert len(positions) == len(set(positions))
    assert (30, 20) in positions and (31, 20) not in positions and (30, 21) not in positions
    assert (7, 10) in positions and (8, 10) not in positions
    assert (15, 30) in positions and (16, 30) not in positions
    assert (50, 24) in positions and (50, 23) not in positions
    assert {(0, 0), (95, 53), (40, 53), (95, 5)} <= set(positions)
    assert all(detection["width"] == 3 and detection["height"] == 0 for detection in detections)
    print(f"  {len(detections)} peaks, plateau, borders and edges hold")

    # Keep raster order, face before salient region
    out3 = np.zeros((10, 10, 16), dtype=np.int64)
    out3[2, 2, 0] = 20
    out3[2, 2, 1] = 30
    out3[1, 5, 1] = 30
    out3[9, 9, 0] = 100
    out3[8, 8, 0] = 99
    detections = model.decode_tile(out3, 3, 6, 20, 30)
    assert [(d["class"], d["x"], d["y"]) for d in detections] == [(1, 28, 48), (0, 25, 49), (1, 25, 49)]


# Tracker

def detection(kind, x, y, width=4, height=4, score=50):
    return {"class": kind, "x": x, "y": y, "width": width, "height": height, "score": score}


def test_tracker_two_faces():
    tracker = model.Tracker()
    tracker.start_frame(2)
    assert tracker.detect(detection(0, 10, 10), 8) == "new"
    assert tracker.detect(detection(0, 13, 10), 8) == "new"
    tracker.end_frame(3)
    tracker.start_frame(2)
    assert tracker.detect(detection(0, 11, 10), 8) == "match"
    assert tracker.detect(detection(0, 13, 11), 8) == "match"
    tracks = tracker.tracks(2)
    assert [(track["x"], track["y"]) for track in tracks] == [(41, 40), (52, 41)]
    assert tracker.tracks(1) == []

    # Break an equal distance by the lower entry
    tracker.start_frame(2)
    assert tracker.detect(detection(0, 11, 10, 8, 8, 9), 8) == "match"
    assert tracker.tracks(2)[0]["score"] == 9


def test_tracker_convergence():
    # Approach from below settles one quarter short, from above two quarters over
    for start, target, offset in ((0, 10, -1), (20, 10, 2)):
        tracker = model.Tracker()
        tracker.start_frame(0)
        tracker.detect(detection(1, start, start, 2 * start, 2 * start), 255)
        previous = quarter(start)
        for _ in range(40):
            tracker.end_frame(1)
            tracker.start_frame(0)
            assert tracker.detect(detection(1, target, target, 2 * target, 2 * target), 255) == "match"
            track = tracker.tracks(0)[0]
            assert track["x"] == previous + ((quarter(target) - previous + 2) >> 2)
            previous = track["x"]
        assert (track["x"], track["y"]) == (quarter(target) + offset, quarter(target) + offset)
        assert track["width"] == quarter(2 * target) + offset
        assert track["miss"] == 0
        print(f"  box from {quarter(start)} settles at {track['x']} quarter pixels for a target of {quarter(target)}")


def test_tracker_two_detections_in_one_gate():
    tracker = model.Tracker()
    tracker.start_frame(0)
    tracker.detect(detection(0, 40, 20), 6)
    tracker.end_frame(2)
    tracker.start_frame(0)
    assert tracker.detect(detection(0, 42, 20), 6) == "match"
    assert tracker.detect(detection(0, 41, 21), 6) == "new"
    assert tracker.detect(detection(1, 41, 21), 6) == "new"
    tracks = tracker.tracks(0)
    assert [(track["index"], track["x"], track["class"]) for track in tracks] == [(0, 162, 0), (1, 164, 0), (2, 164, 1)]

    # Keep a gate of 0 from matching anything
    tracker.start_frame(0)
    assert tracker.detect(detection(0, 40, 20), 0) == "new"


def test_tracker_retirement():
    for retire, frames in ((3, 3), (1, 1), (0, 1), (15, 15)):
        tracker = model.Tracker()
        tracker.start_frame(4)
        tracker.detect(detection(0, 50, 30), 4)
        tracker.end_frame(retire)
        for frame in range(1, frames + 1):
            tracker.start_frame(4)
            tracker.end_frame(retire)
            assert bool(tracker.tracks(4)) == (frame < frames), (retire, frame)

    # Clear the miss count on a match
    tracker = model.Tracker()
    tracker.start_frame(0)
    tracker.detect(detection(0, 50, 30), 4)
    tracker.end_frame(2)
    tracker.start_frame(0)
    tracker.end_frame(2)
    assert tracker.tracks(0)[0]["miss"] == 1
    tracker.start_frame(0)
    tracker.detect(detection(0, 50, 30), 4)
    tracker.end_frame(2)
    tracker.start_frame(0)
    tracker.end_frame(2)
    assert tracker.tracks(0)[0]["miss"] == 1


def test_tracker_full_table():
    tracker = model.Tracker()
    tracker.start_frame(7)
    for index in range(16):
        assert tracker.detect(detection(0, 5 * index, 3), 1) == "new"
    assert tracker.detect(detection(0, 90, 50), 1) == "drop"
    assert tracker.detect(detection(0, 5, 3), 1) == "drop"
    tracker.end_frame(1)
    assert len(tracker.tracks(7)) == 16

    # Reuse the lowest entry after a retirement
    tracker.start_frame(7)
    for index in range(1, 16):
        assert tracker.detect(detection(0, 5 * index, 3), 1) == "match"
    tracker.end_frame(1)
    tracker.start_frame(7)
    assert tracker.detect(detection(1, 90, 50, 20, 30, -5), 1) == "new"
    assert tracker.tracks(7)[0]["class"] == 1

    # Lay out the track word
    word = tracker.track_word(7, 0)
    assert word == 360 | 200 << 9 | 80 << 17 | 120 << 26 | 0xFB << 35 | 0 << 43 | 1 << 47
    tracker.reset()
    assert tracker.tracks(7) == [] and tracker.track_word(7, 0) == word


# Map builder

def track(kind, x, y, width, height):
    return {"class": kind, "x": x, "y": y, "width": width, "height": height}


def map_blocks(words):
    return [model.to_signed(words[block // 8] >> (8 * (block % 8)), 8) for block in range(2040)]


def test_map_budget():
    tracks = [track(0, 40 * index + 20, 100, 8, 8) for index in range(4)]

    # Empty the map with a budget of 0
    words, k = model.build_map(tracks, -8, 5, 0)
    assert k == 4 and words == [0] * 255
    words, k = model.build_map(tracks, -128, 5, 0)
    assert k == 8 and words == [0] * 255

    # Need three shifts for four offsets of -8 against a budget of 4
    words, k = model.build_map(tracks, -8, 5, 4)
    assert k == 3
    blocks = map_blocks(words)
    assert sorted(set(blocks)) == [-1, 0]

    # Sum region offsets, not covered blocks
    big = [track(0, 190, 108, 120, 120)]
    words, k = model.build_map(big, -8, 5, 8)
    assert k == 0 and map_blocks(words).count(-8) > 16

    # Shift magnitudes toward zero
    words, k = model.build_map([track(0, 20, 20, 4, 4), track(1, 300, 200, 4, 4)], -3, 3, 2)
    assert k == 1 and sorted(set(map_blocks(words))) == [-1, 0, 1]
    words, k = model.build_map([track(0, 20, 20, 4, 4)], -128, 0, 4095)
    assert k == 0 and min(map_blocks(words)) == -128


def test_map_coverage_and_strongest():
    # Cover blocks 28 to 34 across and 7 to 9 down
    words, _ = model.build_map([track(0, 200, 50, 40, 20)], 6, 0, 100)
    covered = {(block % 60, block // 60) for block, value in enumerate(map_blocks(words)) if value}
    assert covered == {(bx, by) for bx in range(28, 35) for by in range(6, 10)}
    assert words[(60 * 6 + 28) // 8] >> (8 * ((60 * 6 + 28) % 8)) & 0xFF == 6

    # Clip at the frame edges
    words, _ = model.build_map([track(1, 383, 215, 508, 508)], 0, 7, 100)
    blocks = map_blocks(words)
    assert blocks[2039] == 7 and blocks[60 * 33 + 20] == 7 and blocks[60 * 2 + 59] == 7 and blocks[0] == 0

    # Prefer the larger magnitude, then the negative offset
    overlap = [track(0, 100, 100, 40, 40), track(1, 110, 100, 40, 40)]
    assert set(map_blocks(model.build_map(overlap, 5, -5, 100)[0])) == {0, 5, -5}
    assert map_blocks(model.build_map(overlap, 5, -5, 100)[0])[60 * 15 + 16] == -5
    assert map_blocks(model.build_map(overlap, -5, 5, 100)[0])[60 * 15 + 16] == -5
    assert map_blocks(model.build_map(overlap, -3, 6, 100)[0])[60 * 15 + 16] == 6
    assert map_blocks(model.build_map(overlap, 4, 4, 100)[0])[60 * 15 + 16] == 4
    assert map_blocks(model.build_map(overlap, 4, 0, 100)[0])[60 * 15 + 16] == 4


# Reference network and engine

def reference_engine(seed=1):
    engine = model.Engine()
    bank, registers = model.reference_bank(seed)
    engine.write_register(model.ADDRESS_WEIGHT_WORDS, model.REFERENCE_WORDS)
    for address, value in zip(model.ADDRESS_LAYER, registers):
        engine.write_register(address, value)
    engine.load_weights(model.beats_for_weights(bank, model.REFERENCE_WORDS))
    assert engine.weight_bank[:model.REFERENCE_WORDS] == bank[:model.REFERENCE_WORDS]
    return engine, bank, registers


def test_reference_network():
    weights, biases, scales, layers = model.reference_network(1)
    assert [(layer["c_in"], layer["c_out"]) for layer in layers] == [(4, 16), (16, 16), (16, 4)]
    bank, registers = model.reference_bank(1)
    used = sum(model.layer_weight_words(layer["c_in"], layer["c_out"]) + 3 * model.passes(layer["c_out"])
               for layer in layers)
    assert used == model.REFERENCE_WORDS == 231
    assert not any(bank[model.REFERENCE_WORDS:])

    # Check the spread of every layer over a frame
    frame = model.random_frame(7)
    outputs = [model.run_tile(tile, bank, registers) for tile in model.frame_to_tiles(frame)]
    for index, layer in enumerate(layers):
        values = np.stack([output[index] for output in outputs])[..., :layer["c_out"]]
        saturated = np.mean(np.abs(values) >= 127)
        zero = np.mean(values == 0)
        distinct = len(np.unique(values))
        print(f"  layer {index + 1}: {saturated:.3f} saturated, {zero:.3f} zero, {distinct} values, spread {values.std():.1f}")
        assert saturated < 0.1 and zero < 0.7 and distinct > 100


def test_engine_frames():
    engine = model.Engine()
    assert engine.read_register(model.ADDRESS_ID) == 0x524F4902
    assert engine.status() == 0x40
    assert engine.read_map(0) == 0

    # Refuse a frame without weights, then load them
    try:
        engine.run_frame(0, model.random_frame(7))
        raise AssertionError("frame ran without weights")
    except RuntimeError:
        pass
    engine, bank, registers = reference_engine(1)
    assert engine.status() == 0x41
    engine.write_register(model.ADDRESS_THRESHOLD, 60 | 60 << 8)
    engine.write_register(model.ADDRESS_GATE, 4)
    engine.write_register(model.ADDRESS_RETIRE, 2)
    engine.write_register(model.ADDRESS_OFFSET, (-6 & 0xFF) | 3 << 8)
    engine.write_register(model.ADDRESS_BUDGET, 40)
    engine.write_register(model.ADDRESS_CONTROL, 1)
    assert engine.read_register(model.ADDRESS_OFFSET) == 0x03FA

    # Swap the first frame at once, since the front map starts released
    words = engine.run_frame(3, model.random_frame(7))
    assert engine.k is not None and any(words)
    assert engine.status() == 0x01 | 1 << 3 | 1 << 8 | 3 << 16 and engine.irq() == 1
    assert [engine.read_map(address) for address in range(256)] == words + [0]
    print(f"  frame 1: {len(engine.detections)} detections, {len(engine.tracker.tracks(3))} tracks, k = {engine.k}")

    # Hold the second frame until a release with the right number
    second = engine.run_frame(3, model.random_frame(8))
    assert engine.status() & 0x3F == 0x39 and engine.read_map(0) == words[0]
    try:
        engine.run_frame(3, model.random_frame(9))
        raise AssertionError("frame ran before the release")
    except RuntimeError:
        pass
    engine.write_register(model.ADDRESS_IRQ_ACK, 0)
    assert engine.status() >> 3 & 1
    engine.write_register(model.ADDRESS_IRQ_ACK, 1)
    assert engine.irq() == 0
    engine.write_register(model.ADDRESS_MAP_RELEASE, 0)
    assert engine.status() >> 5 & 1
    engine.write_register(model.ADDRESS_MAP_RELEASE, 1)
    assert engine.status() == 0x01 | 1 << 3 | 2 << 8 | 3 << 16
    assert engine.read_register(model.ADDRESS_FRAME_COUNT) == 2
    assert [engine.read_map(address) for address in range(255)] == second
    engine.write_register(model.ADDRESS_MAP_RELEASE, 1)
    assert not engine.status() >> 6 & 1
    print(f"  frame 2: {len(engine.detections)} detections, {len(engine.tracker.tracks(3))} tracks, k = {engine.k}")

    # Flag a short weight load and clear the flag
    engine.write_register(model.ADDRESS_MAP_RELEASE, 2)
    engine.load_weights(model.beats_for_weights(bank, 10)[:19])
    assert engine.status() & 0x3 == 0x2
    engine.write_register(model.ADDRESS_ERROR_CLEAR, 2)
    assert engine.status() & 0x3 == 0
    assert engine.weight_bank[:model.REFERENCE_WORDS] == bank[:model.REFERENCE_WORDS]

    # Clear flags, registers, tracks and maps on a core reset
    engine.reset_core()
    assert engine.status() == 0x40 and engine.read_map(0) == 0 and engine.tracker.tracks(3) == []
    assert engine.read_register(model.ADDRESS_LAYER[1]) == 0
    assert engine.weight_bank[:model.REFERENCE_WORDS] == bank[:model.REFERENCE_WORDS]


def test_engine_reset_matches_fresh_start():
    # Run a frame after a core reset with live tracks, as a fresh engine would
    engine, _, registers = reference_engine(2)
    fresh, _, _ = reference_engine(2)
    for target in (engine, fresh):
        target.write_register(model.ADDRESS_THRESHOLD, 20 | 20 << 8)
        target.write_register(model.ADDRESS_GATE, 6)
        target.write_register(model.ADDRESS_OFFSET, 0xFDFA)
        target.write_register(model.ADDRESS_BUDGET, 30)
    engine.run_frame(5, model.random_frame(8))
    assert engine.tracker.tracks(5)
    engine.reset_core()
    engine.write_register(model.ADDRESS_WEIGHT_WORDS, model.REFERENCE_WORDS)
    for address, value in zip(model.ADDRESS_LAYER, registers):
        engine.write_register(address, value)
    engine.write_register(model.ADDRESS_THRESHOLD, 20 | 20 << 8)
    engine.write_register(model.ADDRESS_GATE, 6)
    engine.write_register(model.ADDRESS_OFFSET, 0xFDFA)
    engine.write_register(model.ADDRESS_BUDGET, 30)
    try:
        engine.run_frame(5, model.random_frame(9))
        raise AssertionError("frame ran with the weights-loaded flag clear")
    except RuntimeError:
        pass
    engine.load_weights(model.beats_for_weights(engine.weight_bank, model.REFERENCE_WORDS))
    assert engine.run_frame(5, model.random_frame(9)) == fresh.run_frame(5, model.random_frame(9))
    assert engine.status() == fresh.status()


def test_engine_error_interrupt():
    engine, bank, registers = reference_engine(3)
    engine.write_register(model.ADDRESS_CONTROL, 0xFFFFFFFF)
    assert engine.read_register(model.ADDRESS_CONTROL) == 0x3
    assert engine.irq() == 0

    # Raise each error flag with the enable set and with it clear
    for flag in ("weight_error", "pixel_error"):
        for control, level in ((0, 0), (1, 0), (2, 1), (3, 1)):
            engine.write_register(model.ADDRESS_CONTROL, control)
            setattr(engine, flag, True)
            assert engine.irq() == level, (flag, control)
            engine.write_register(model.ADDRESS_ERROR_CLEAR, 0x6)
            assert engine.irq() == 0 and engine.status() & 0x6 == 0

    # Set the weight error with a short load, and clear it with the wrong and the right bit
    engine.write_register(model.ADDRESS_CONTROL, 2)
    engine.load_weights(model.beats_for_weights(bank, 10)[:19])
    assert engine.status() & 0x3 == 0x2 and engine.irq() == 1
    engine.write_register(model.ADDRESS_ERROR_CLEAR, 0x4)
    assert engine.irq() == 1
    engine.write_register(model.ADDRESS_ERROR_CLEAR, 0x2)
    assert engine.irq() == 0

    # Clearing CONTROL[1] drops the error term while the flag stays set
    engine.pixel_error = True
    assert engine.irq() == 1
    engine.write_register(model.ADDRESS_CONTROL, 0)
    assert engine.irq() == 0 and engine.status() >> 2 & 1
    engine.write_register(model.ADDRESS_CONTROL, 2)
    assert engine.irq() == 1
    engine.write_register(model.ADDRESS_ERROR_CLEAR, 0x4)

    # Keep the level while either term holds it
    engine.load_weights(model.beats_for_weights(bank, model.REFERENCE_WORDS))
    engine.write_register(model.ADDRESS_CONTROL, 3)
    engine.run_frame(1, model.random_frame(7))
    assert engine.pending and engine.irq() == 1
    engine.weight_error = True
    engine.write_register(model.ADDRESS_IRQ_ACK, engine.sequence)
    assert not engine.pending and engine.irq() == 1
    engine.write_register(model.ADDRESS_ERROR_CLEAR, 0x2)
    assert engine.irq() == 0
    engine.write_register(model.ADDRESS_MAP_RELEASE, engine.sequence)
    engine.run_frame(1, model.random_frame(8))
    engine.pixel_error = True
    engine.write_register(model.ADDRESS_ERROR_CLEAR, 0x4)
    assert engine.pending and engine.irq() == 1
    engine.write_register(model.ADDRESS_CONTROL, 2)
    assert engine.irq() == 0

    # A register reset keeps the term, and a core reset clears the flags and the enable
    engine.write_register(model.ADDRESS_CONTROL, 2)
    engine.weight_error = True
    engine.reset_register()
    assert engine.irq() == 1
    engine.reset_core()
    assert engine.irq() == 0 and engine.read_register(model.ADDRESS_CONTROL) == 0 and engine.status() == 0x40


TESTS = [
    test_requantize_corners,
    test_layer_register,
    test_weight_layouts,
    test_layer_against_direct_convolution,
    test_tiles,
    test_decoder,
    test_tracker_two_faces,
    test_tracker_convergence,
    test_tracker_two_detections_in_one_gate,
    test_tracker_retirement,
    test_tracker_full_table,
    test_map_budget,
    test_map_coverage_and_strongest,
    test_reference_network,
    test_engine_frames,
    test_engine_reset_matches_fresh_start,
    test_engine_error_interrupt,
]


def main():
    start = time.time()
    failures = 0
    for test in TESTS:
        print(f"{test.__name__}")
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"  FAIL {error!r}")
            traceback.print_exc()
    print(f"{len(TESTS) - failures} of {len(TESTS)} passed in {time.time() - start:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
