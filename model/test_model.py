"""Self-checks of the reference model and the schedule (python3 model/test_model.py)."""

import sys
from pathlib import Path

import numpy as np

import bifpn_ref as ref
import schedule
from schedule import NODE_COUNT, NODE_LEVEL, node_size


def sat8(value):
    return max(-128, min(127, value))


def rnd(shift):
    return 1 << (shift - 1) if shift else 0


def random_params(rng):
    return ref.NodeParams(
        fusion=tuple(int(w) for w in rng.integers(0, 256, 3)),
        fs=int(rng.integers(0, 7)),
        ds=int(rng.integers(0, 16)),
        depthwise=rng.integers(-128, 128, (64, 9)),
        pointwise=rng.integers(-128, 128, (64, 64)),
        bias=rng.integers(-32768, 32768, 64),
        scale=int(rng.integers(0, 65536)),
        shift=int(rng.integers(0, 32)),
    )


# Datapath against loops

def check_depthwise(rng):
    height, width = 5, 6
    z = rng.integers(-64, 128, (height, width, 64))
    kernel = rng.integers(-128, 128, (64, 9))
    for ds in (0, 1, 7, 15):
        got = ref.depthwise(z, kernel, ds)
        for r in range(height):
            for c in range(width):
                for ch in range(64):
                    total = 0
                    for dy in (-1, 0, 1):
                        for dx in (-1, 0, 1):
                            if 0 <= r + dy < height and 0 <= c + dx < width:
                                total += int(kernel[ch][3 * (dy + 1) + dx + 1]) * int(z[r + dy][c + dx][ch])
                    if got[r, c, ch] != sat8((total + rnd(ds)) >> ds):
                        return f"depthwise ds={ds} pixel ({r},{c}) channel {ch}"
    return None


def check_pointwise(rng):
    d = rng.integers(-128, 128, (2, 3, 64))
    weights = rng.integers(-128, 128, (64, 64))
    bias = rng.integers(-32768, 32768, 64)
    p = ref.pointwise(d, weights)
    for r in range(2):
        for c in range(3):
            for o in range(64):
                total = sum(int(weights[o][i]) * int(d[r][c][i]) for i in range(64))
                if p[r, c, o] != total:
                    return f"pointwise pixel ({r},{c}) output {o}"
    for scale, shift in ((1, 0), (65535, 31), (1234, 17), (40000, 5)):
        q = ref.requant(p, bias, scale, shift)
        for r in range(2):
            for c in range(3):
                for o in range(64):
                    expected = sat8(((int(p[r, c, o]) + int(bias[o])) * scale + rnd(shift)) >> shift)
                    if q[r, c, o] != expected:
                        return f"requant scale={scale} shift={shift} pixel ({r},{c}) output {o}"
    return None


def check_fusion(rng):
    inputs = [rng.integers(-128, 128, (3, 3, 64)) for _ in range(3)]
    weights = (255, 17, 128)
    y = ref.fuse(inputs, weights)
    for index in np.ndindex(y.shape):
        t = sum(w * int(x[index]) for w, x in zip(weights, inputs))
        if y[index] != sat8((t + 64) >> 7):
            return f"fusion at {index}"
    return None


def check_swish(rng):
    y = np.arange(-128, 128)
    for fs in range(7):
        z = ref.swish(y, fs)
        if z.min() < -64 or z.max() > 127:
            return f"swish fs={fs} out of range {z.min()}..{z.max()}"
        for value, out in zip(y, z):
            s = max(0, min(256, int(value) * 2 ** (6 - fs) + 128))
            if out != (int(value) * s + 128) >> 8:
                return f"swish fs={fs} y={value}"
    return None


def check_layer_shapes(rng):
    features = {level: rng.integers(-128, 128, (ref.level_width(level),) * 2 + (64,)) for level in range(3, 8)}
    params = [random_params(rng) for _ in range(NODE_COUNT)]
    outputs = ref.layer(features, params)
    for node in range(NODE_COUNT):
        size = node_size(node)
        if outputs[node].shape != (size, size, 64) or outputs[node].dtype != np.int8:
            return f"layer output of node {node} has shape {outputs[node].shape}"
    return None


# Memory layouts

def check_memory_layout(rng):
    params = [random_params(rng) for _ in range(NODE_COUNT)]
    images = ref.memory_images(params)
    if len(images) != 10 or any(len(image) != 512 for image in images):
        return "memory image count or size"

    for node in range(NODE_COUNT):
        weights = params[node].pointwise
        if not np.array_equal(ref.unpack_pointwise(images[node]), weights):
            return f"pointwise round trip of node {node}"
        for ig, og, k, o in ((0, 0, 0, 0), (3, 7, 15, 7), (1, 5, 9, 2), (2, 3, 4, 6)):
            word = int(images[node][(ig * 8 + og) * 16 + k])
            byte = (word >> (8 * o)) & 0xFF
            if byte != int(weights[8 * og + o][16 * ig + k]) & 0xFF:
                return f"pointwise word of node {node} ig={ig} og={og} k={k} byte {o}"

    for node in range(NODE_COUNT):
        image, local = images[8 + node // 4], node % 4
        kernel, bias, fusion, fs, ds = ref.unpack_parameters(image, local)
        p = params[node]
        if not (np.array_equal(kernel, p.depthwise) and np.array_equal(bias, p.bias)
                and fusion == p.fusion and fs == p.fs and ds == p.ds):
            return f"parameter round trip of node {node}"
        word = int(image[local * 72 + 2 * 9 + 5])
        if (word >> 24) & 0xFF != int(p.depthwise[8 * 2 + 3][5]) & 0xFF:
            return f"depthwise word of node {node}"
        word = int(image[288 + local * 16 + 7])
        if (word >> 32) & 0xFFFF != int(p.bias[4 * 7 + 2]) & 0xFFFF:
            return f"bias word of node {node}"
        word = int(image[352 + local])
        if word & 0xFFFFFF != p.fusion[0] | p.fusion[1] << 8 | p.fusion[2] << 16:
            return f"fusion word of node {node}"
        if (word >> 24) & 0x7 != p.fs or (word >> 32) & 0xF != p.ds or word >> 36:
            return f"shift fields of node {node}"

    for image in images[8:]:
        if np.any(image[356:] != 0):
            return "unused parameter words not zero"

    beats = ref.weight_beats(params)
    if len(beats) != 10 * 513:
        return f"weight beat count {len(beats)}"
    for memory in range(10):
        tuser, header = beats[memory * 513]
        if tuser != 1 or header != memory | 511 << 32:
            return f"weight header of memory {memory}"
        if any(beat[0] != 0 for beat in beats[memory * 513 + 1:memory * 513 + 513]):
            return f"weight data tuser of memory {memory}"
        if [beat[1] for beat in beats[memory * 513 + 1:memory * 513 + 513]] != [int(w) for w in images[memory]]:
            return f"weight data of memory {memory}"
    return None


# Schedule

def check_jobs_once(jobs):
    expected = {(node, job) for node in range(NODE_COUNT) for job in range(node_size(node) + 1)}
    if len(jobs) != len(expected) or set(jobs) != expected:
        return "row jobs are not every job exactly once"
    return None


def check_input_rows(rows):
    if rows[:4] != [(7, 7, row) for row in range(4)]:
        return "P7_in rows do not come first"
    for node in range(7):
        node_rows = [row for code, level, row in rows[4:] if code == node]
        if node_rows != list(range(node_size(node))):
            return f"input rows of node {node} are not 0..H-1 in order"
        if any(level != NODE_LEVEL[code] for code, level, _ in rows[4:]):
            return "input row level differs from its node"
    if any(code == 7 for code, _, _ in rows[4:]):
        return "P7_in row after the start"
    return None


def check_dependencies(jobs):
    position = {job: index for index, job in enumerate(jobs)}
    for (node, job), index in position.items():
        if job >= node_size(node):
            continue
        needed = []
        if node in (1, 2, 3):
            needed.append((node - 1, job // 2 + 1))
        if node in (4, 5, 6, 7):
            needed.append((node - 1, 2 * job + 2))
        if node in (4, 5, 6):
            needed.append((6 - node, job + 1))
        for before in needed:
            if position[before] > index:
                return f"job {job} of node {node} comes before job {before[1]} of node {before[0]}"
    for node in range(NODE_COUNT):
        order = [job for n, job in jobs if n == node]
        if order != sorted(order):
            return f"jobs of node {node} out of order"
    return None


def check_schedule(_rng):
    jobs = schedule.row_jobs()
    return check_jobs_once(jobs) or check_input_rows(schedule.input_rows()) or check_dependencies(jobs)


def check_output_segments(_rng):
    segments = schedule.output_segments()
    for node in range(3, NODE_COUNT):
        size = node_size(node)
        rows = [(row, segment) for n, row, segment, _ in segments if n == node]
        expected = [(row, segment) for row in range(size) for segment in range(schedule.segment_count(size))]
        if rows != expected:
            return f"output segments of node {node}"
    return None


# Stream beats

def check_beats(rng):
    features = {level: rng.integers(-128, 128, (ref.level_width(level),) * 2 + (64,)) for level in range(3, 8)}
    beats = ref.fin_beats(features)
    if len(beats) != 54400:
        return f"fin beat count {len(beats)}"
    if sum(beat[1] >> 9 & 1 for beat in beats) != 1 or not beats[0][1] >> 9 & 1:
        return "first-beat flag"
    if sum(beat[0] for beat in beats) != len(schedule.input_rows()):
        return "fin tlast count"
    # every row against its own tag, segments written out by hand
    words = {level: ref.feature_words(features[level]) for level in range(3, 8)}
    segments = {64: [range(0, 17), range(17, 33), range(33, 49), range(49, 64)],
                32: [range(0, 17), range(17, 32)], 16: [range(16)], 8: [range(8)], 4: [range(4)]}
    index = 0
    for code, level, row in schedule.input_rows():
        width = ref.level_width(level)
        order = [(g, pixel) for segment in segments[width] for g in range(8) for pixel in segment]
        for offset, (g, pixel) in enumerate(order):
            tlast, tuser, word = beats[index]
            if tuser & 0x1FF != row | code << 6 or tuser >> 10:
                return f"fin tag at beat {index}"
            if tlast != (offset == len(order) - 1):
                return f"fin tlast at beat {index}"
            if word != int(words[level][row, pixel, g]):
                return f"fin data at beat {index} (node code {code} row {row} pixel {pixel} group {g})"
            index += 1

    outputs = {node: rng.integers(-128, 128, (node_size(node),) * 2 + (64,)) for node in range(3, 8)}
    beats = ref.fout_beats(outputs)
    if len(beats) != 43648:
        return f"fout beat count {len(beats)}"
    if sum(beat[0] for beat in beats) != 64 + 32 + 16 + 8 + 4:
        return "fout tlast count"
    expected = []
    for node, row, segment, count in schedule.output_segments():
        expected += [og | (16 * segment + pixel) << 3 | row << 9 | node << 15
                     for og in range(8) for pixel in range(count)]
    if [beat[1] for beat in beats] != expected:
        return "fout beat order"
    words = {node: ref.feature_words(outputs[node]) for node in outputs}
    for index, (tlast, tuser, word) in enumerate(beats):
        og, pixel, row, node = tuser & 7, tuser >> 3 & 63, tuser >> 9 & 63, tuser >> 15
        if word != int(words[node][row, pixel, og]):
            return f"fout word of node {node} row {row} pixel {pixel} og {og}"
        row_end = og == 7 and pixel == node_size(node) - 1
        if tlast != row_end:
            return f"fout tlast at beat {index}"
    return None


# Committed cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("layer_a", "layer_b", "layer_edge")
HAND_SEGMENTS = {64: [range(0, 17), range(17, 33), range(33, 49), range(49, 64)],
                 32: [range(0, 17), range(17, 32)], 16: [range(16)], 8: [range(8)], 4: [range(4)]}
MASK64 = 2 ** 64 - 1


def read_hex(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("// generated by tests/cases/gen_cases.py"):
        raise ValueError(f"{path} has no generator line")
    return [int(line, 16) for line in lines[1:]]


def decode_parameters(folder):
    images, memory, address = [np.zeros(512, dtype=np.uint64) for _ in range(10)], None, 0
    for beat in read_hex(folder / "wgt.hex"):
        if beat >> 64:
            memory, address = beat & 0xF, beat >> 16 & 0x1FF
        else:
            images[memory][address] = beat & MASK64
            address += 1
    registers = read_hex(folder / "scale.hex")
    params = []
    for node in range(NODE_COUNT):
        kernel, bias, fusion, fs, ds = ref.unpack_parameters(images[8 + node // 4], node % 4)
        params.append(ref.NodeParams(fusion, fs, ds, kernel, ref.unpack_pointwise(images[node]), bias,
                                     registers[node] & 0xFFFF, registers[node] >> 16 & 0x1F))
    return params


def decode_features(fin):
    """Level inputs from the fin_ beats, using only their tags and tlast."""
    features = {level: np.full((ref.level_width(level),) * 2 + (64,), 999, dtype=np.int64) for level in range(3, 8)}
    index = 0
    while index < len(fin):
        tuser = fin[index] >> 64 & 0xFFFF
        code, row = tuser >> 6 & 7, tuser & 63
        level = 7 if code == 7 else NODE_LEVEL[code]
        width = ref.level_width(level)
        order = [(g, pixel) for segment in HAND_SEGMENTS[width] for g in range(8) for pixel in segment]
        for offset, (g, pixel) in enumerate(order):
            word = fin[index + offset]
            if (word >> 64 & 0x1FF) != tuser & 0x1FF or (word >> 80) != (offset == len(order) - 1):
                raise ValueError(f"fin row of node code {code} row {row} is broken at beat {index + offset}")
            values = ref.word_to_bytes(word & MASK64)
            known = features[level][row, pixel, 8 * g:8 * g + 8]
            if known[0] != 999 and not np.array_equal(known, values):
                raise ValueError(f"level {level} row {row} differs between its two rows")
            features[level][row, pixel, 8 * g:8 * g + 8] = values
        index += len(order)
    return features


def check_cases(_rng):
    for name in CASE_NAMES:
        folder = CASES / name
        fin, fout = read_hex(folder / "fin.hex"), read_hex(folder / "fout.hex")
        counts = read_hex(folder / "counts.hex")
        params = decode_parameters(folder)
        features = decode_features(fin)
        if any((f == 999).any() for f in features.values()):
            return f"{name}: fin.hex leaves input pixels unset"

        expected_fin = [t << 80 | u << 64 | d for t, u, d in ref.fin_beats(features)]
        if fin != expected_fin:
            return f"{name}: fin.hex is not in the current schedule order"
        outputs = ref.layer(features, params)
        expected_fout = [t << 82 | u << 64 | d for t, u, d in ref.fout_beats(outputs)]
        if fout != expected_fout:
            first = next((i for i, (a, b) in enumerate(zip(fout, expected_fout)) if a != b), min(len(fout), len(expected_fout)))
            return f"{name}: fout.hex differs from the model at beat {first}"
        if counts != [10 * 513, len(fin), len(fout)]:
            return f"{name}: counts.hex {counts}"

    swish = read_hex(CASES / "swish" / "swish.hex")
    expected = [fs << 16 | (y & 0xFF) << 8 | (int(ref.swish(y, fs)) & 0xFF) for fs in range(7) for y in range(-128, 128)]
    if swish != expected:
        return "swish.hex differs from the model"
    return None


CHECKS = (
    check_fusion,
    check_swish,
    check_depthwise,
    check_pointwise,
    check_layer_shapes,
    check_memory_layout,
    check_schedule,
    check_output_segments,
    check_beats,
    check_cases,
)


def main():
    failures = 0
    for check in CHECKS:
        try:
            error = check(np.random.default_rng(7))
        except Exception as exc:
            error = f"crashed: {exc!r}"
        print(f"{'FAIL' if error else 'pass'}  {check.__name__}{': ' + error if error else ''}")
        failures += bool(error)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
