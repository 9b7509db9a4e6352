"""Bit-exact reference model of one bifpn_neck layer, with memory images and stream beats.

Every value in the datapath is an int64 numpy array, so the arithmetic matches
the hardware exactly; only the node outputs are returned as int8.
"""

from dataclasses import dataclass

import numpy as np

import schedule
from schedule import NODE_COUNT, NODE_LEVEL, level_width

CHANNELS = 64
GROUPS = 8
MEMORY_WORDS = 512
MEMORY_COUNT = 10

# node inputs: (kind, source), kind "in" is a level input, "up" and "pool" a node output
NODE_INPUTS = (
    (("in", 6), ("up_in", 7)),
    (("in", 5), ("up", 0)),
    (("in", 4), ("up", 1)),
    (("in", 3), ("up", 2)),
    (("in", 4), ("node", 2), ("pool", 3)),
    (("in", 5), ("node", 1), ("pool", 4)),
    (("in", 6), ("node", 0), ("pool", 5)),
    (("in", 7), ("pool", 6)),
)


@dataclass
class NodeParams:
    fusion: tuple  # w0, w1, w2, unsigned 8-bit
    fs: int
    ds: int
    depthwise: np.ndarray  # [channel][tap], int8 values
    pointwise: np.ndarray  # [out][in], int8 values
    bias: np.ndarray  # [out], int16 values
    scale: int
    shift: int


# Arithmetic

def sat8(x):
    return np.clip(x, -128, 127)


def rnd(shift):
    return 1 << (shift - 1) if shift > 0 else 0


def upsample(x):
    return np.repeat(np.repeat(x, 2, axis=0), 2, axis=1)


def pool(x):
    height, width = x.shape[0] // 2, x.shape[1] // 2
    return x.reshape(height, 2, width, 2, -1).max(axis=(1, 3))


def fusion_sum(inputs, weights):
    total = np.zeros(inputs[0].shape, dtype=np.int64)
    for x, w in zip(inputs, weights):
        total += int(w) * x.astype(np.int64)
    return total


def fuse(inputs, weights):
    return sat8((fusion_sum(inputs, weights) + 64) >> 7)


def swish(y, fs):
    y = np.asarray(y, dtype=np.int64)
    s = np.clip(y * (1 << (6 - fs)) + 128, 0, 256)
    return (y * s + 128) >> 8


def depthwise_sum(z, kernel):
    height, width, _ = z.shape
    padded = np.zeros((height + 2, width + 2, z.shape[2]), dtype=np.int64)
    padded[1:-1, 1:-1] = z
    kernel = np.asarray(kernel, dtype=np.int64)
    total = np.zeros(z.shape, dtype=np.int64)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            tap = 3 * (dy + 1) + (dx + 1)
            total += kernel[:, tap] * padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
    return total


def depthwise(z, kernel, ds):
    return sat8((depthwise_sum(z, kernel) + rnd(ds)) >> ds)


def pointwise(d, weights):
    return np.asarray(d, dtype=np.int64) @ np.asarray(weights, dtype=np.int64).T


def requant(p, bias, scale, shift):
    v = (np.asarray(p, dtype=np.int64) + np.asarray(bias, dtype=np.int64)) * int(scale)
    return sat8((v + rnd(shift)) >> shift)


# Nodes and layer

def node_inputs(node, features, outputs):
    inputs = []
    for kind, source in NODE_INPUTS[node]:
        if kind == "in":
            inputs.append(features[source])
        elif kind == "up_in":
            inputs.append(upsample(features[source]))
        elif kind == "up":
            inputs.append(upsample(outputs[source]))
        elif kind == "node":
            inputs.append(outputs[source])
        else:
            inputs.append(pool(outputs[source]))
    return [np.asarray(x, dtype=np.int64) for x in inputs]


def node_stages(inputs, params):
    """Every intermediate of one node, including the values before saturation."""
    stages = {}
    stages["t"] = fusion_sum(inputs, params.fusion[:len(inputs)])
    stages["y_raw"] = (stages["t"] + 64) >> 7
    stages["y"] = sat8(stages["y_raw"])
    stages["z"] = swish(stages["y"], params.fs)
    stages["a"] = depthwise_sum(stages["z"], params.depthwise)
    stages["d_raw"] = (stages["a"] + rnd(params.ds)) >> params.ds
    stages["d"] = sat8(stages["d_raw"])
    stages["p"] = pointwise(stages["d"], params.pointwise)
    stages["v"] = (stages["p"] + np.asarray(params.bias, dtype=np.int64)) * int(params.scale)
    stages["q_raw"] = (stages["v"] + rnd(params.shift)) >> params.shift
    stages["q"] = sat8(stages["q_raw"])
    return stages


def node_output(inputs, params):
    y = fuse(inputs, params.fusion[:len(inputs)])
    z = swish(y, params.fs)
    d = depthwise(z, params.depthwise, params.ds)
    p = pointwise(d, params.pointwise)
    return requant(p, params.bias, params.scale, params.shift)


def layer(features, params):
    """features: level (3 to 7) -> H x W x 64 input; returns node -> H x W x 64 int8."""
    outputs = {}
    for node in range(NODE_COUNT):
        outputs[node] = node_output(node_inputs(node, features, outputs), params[node]).astype(np.int8)
    return outputs


# Memory images

def bytes_to_word(values):
    """Signed or unsigned bytes along the last axis (8) to uint64 words, byte 0 lowest."""
    packed = np.asarray(values, dtype=np.int64).astype(np.uint8)
    return np.ascontiguousarray(packed).view("<u8")[..., 0]


def word_to_bytes(words):
    words = np.asarray(words, dtype="<u8")
    flat = np.ascontiguousarray(words.reshape(-1))
    return flat.view(np.int8).reshape(words.shape + (8,)).astype(np.int64)


def pack_pointwise(weights):
    weights = np.asarray(weights, dtype=np.int64)
    words = np.zeros(MEMORY_WORDS, dtype=np.uint64)
    for ig in range(4):
        for og in range(8):
            tile = weights[8 * og:8 * og + 8, 16 * ig:16 * ig + 16]
            words[(ig * 8 + og) * 16:(ig * 8 + og) * 16 + 16] = bytes_to_word(tile.T)
    return words


def unpack_pointwise(words):
    weights = np.zeros((CHANNELS, CHANNELS), dtype=np.int64)
    for ig in range(4):
        for og in range(8):
            base = (ig * 8 + og) * 16
            weights[8 * og:8 * og + 8, 16 * ig:16 * ig + 16] = word_to_bytes(words[base:base + 16]).T
    return weights


def pack_parameters(node_params):
    """Parameter memory image of up to four nodes (local index 0 to 3)."""
    words = np.zeros(MEMORY_WORDS, dtype=np.uint64)
    for local, params in enumerate(node_params):
        kernel = np.asarray(params.depthwise, dtype=np.int64)
        for g in range(GROUPS):
            for tap in range(9):
                words[local * 72 + g * 9 + tap] = bytes_to_word(kernel[8 * g:8 * g + 8, tap])

        bias = np.asarray(params.bias, dtype=np.int64).astype(np.uint16).astype(np.uint64)
        for j in range(16):
            word = 0
            for i in range(4):
                word |= int(bias[4 * j + i]) << (16 * i)
            words[288 + local * 16 + j] = word

        w0, w1, w2 = (int(w) for w in params.fusion)
        words[352 + local] = w0 | w1 << 8 | w2 << 16 | (params.fs & 0x7) << 24 | (params.ds & 0xF) << 32
    return words


def unpack_parameters(words, local):
    kernel = np.zeros((CHANNELS, 9), dtype=np.int64)
    for g in range(GROUPS):
        for tap in range(9):
            kernel[8 * g:8 * g + 8, tap] = word_to_bytes(words[local * 72 + g * 9 + tap])

    bias = np.zeros(CHANNELS, dtype=np.int64)
    for j in range(16):
        word = int(words[288 + local * 16 + j])
        for i in range(4):
            value = (word >> (16 * i)) & 0xFFFF
            bias[4 * j + i] = value - 0x10000 if value & 0x8000 else value

    word = int(words[352 + local])
    fusion = (word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF)
    fs = (word >> 24) & 0x7
    ds = (word >> 32) & 0xF
    return kernel, bias, fusion, fs, ds


def memory_images(params):
    images = [pack_pointwise(params[node].pointwise) for node in range(NODE_COUNT)]
    images.append(pack_parameters(params[0:4]))
    images.append(pack_parameters(params[4:8]))
    return images


def weight_beats(params):
    """(tuser, tdata) of the weight load: each memory 0 to 9 written whole from address 0."""
    beats = []
    for memory, image in enumerate(memory_images(params)):
        header = memory | 0 << 16 | (MEMORY_WORDS - 1) << 32
        beats.append((1, header))
        beats.extend((0, int(word)) for word in image)
    return beats


def scale_register(params):
    return (params.scale & 0xFFFF) | (params.shift & 0x1F) << 16


# Stream beats

def feature_words(x):
    """H x W x 64 feature map to H x W x 8 words, channel group g in word g."""
    x = np.asarray(x, dtype=np.int64)
    return bytes_to_word(x.reshape(x.shape[0], x.shape[1], GROUPS, 8))


def fin_beats(features, offsets=None):
    """(tlast, tuser, tdata) of every fin_ beat of a layer."""
    words = {level: feature_words(features[level]) for level in range(3, 8)}
    beats = []
    for node_code, level, row in schedule.input_rows(offsets):
        width = level_width(level)
        row_beats = []
        for segment in range(schedule.segment_count(width)):
            pixels = schedule.input_segment_pixels(width, segment)
            for g in range(GROUPS):
                for pixel in pixels:
                    tuser = row | node_code << 6 | (1 << 9 if not beats and not row_beats else 0)
                    row_beats.append([0, tuser, int(words[level][row, pixel, g])])
        row_beats[-1][0] = 1
        beats.extend(tuple(beat) for beat in row_beats)
    return beats


def fout_beats(outputs, offsets=None):
    """(tlast, tuser, tdata) of every fout_ beat of a layer, in array order."""
    words = {node: feature_words(outputs[node]) for node in range(3, NODE_COUNT)}
    beats = []
    for node, row, segment, _ in schedule.output_segments(offsets):
        width = level_width(NODE_LEVEL[node])
        pixels = schedule.output_segment_pixels(width, segment)
        row_last = segment == schedule.segment_count(width) - 1
        for og in range(GROUPS):
            for pixel in pixels:
                tlast = int(row_last and og == GROUPS - 1 and pixel == pixels[-1])
                tuser = og | pixel << 3 | row << 9 | node << 15
                beats.append((tlast, tuser, int(words[node][row, pixel, og])))
    return beats
