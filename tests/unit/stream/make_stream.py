"""Stimulus and expected slot images for tb_stream.sv."""

import argparse
import os
import sys

import numpy as np

import stream_reference as reference

EVENT_BITS = {name: 1 << n for n, name in enumerate(reference.EVENTS)}


def texture(rng):
    """8-bit scene: ramps, flat areas, noise and checker patches."""
    y, x = np.mgrid[0:reference.HEIGHT, 0:reference.WIDTH]
    image = (x * 0.25 + y * 0.15 + 40 * np.sin(x / 23.0) * np.cos(y / 31.0)).astype(np.int64)
    image += rng.integers(-6, 7, image.shape)
    for _ in range(40):
        top = rng.integers(0, reference.HEIGHT - 40)
        left = rng.integers(0, reference.WIDTH - 40)
        size = rng.integers(8, 40)
        kind = rng.integers(0, 3)
        if kind == 0:
            image[top:top + size, left:left + size] = rng.integers(0, 256)
        elif kind == 1:
            image[top:top + size, left:left + size] = rng.integers(0, 256, (size, size))
        else:
            yy, xx = np.mgrid[0:size, 0:size]
            image[top:top + size, left:left + size] = np.where((yy // 4 + xx // 4) % 2, 220, 30)
    return np.clip(image, 0, 255)


def samples(rng, image, shift, overflow=0.0):
    """16-bit samples that reduce to about the image, with noise in the dropped bits."""
    s = min(shift, 8)
    data = image << s
    if s > 0:
        data = data + rng.integers(0, 1 << s, image.shape)
    if overflow > 0:
        spots = rng.random(image.shape) < overflow
        low = min((256 << s) - ((1 << s) >> 1), 65535)
        data = np.where(spots, rng.integers(low, 65536, image.shape), data)
    return np.clip(data, 0, 65535)


class Stream:
    def __init__(self, rng):
        self.rng = rng
        self.beats = []

    def add(self, data, user=False, last=False, gap=0, unconfigured=False):
        self.beats.append((int(data), bool(user), bool(last), int(gap), bool(unconfigured)))

    def gap(self, chance):
        if chance > 0 and self.rng.random() < chance:
            return int(self.rng.integers(1, 6))
        return 0

    def line(self, row_data, length, first=False, last=True, chance=0.0):
        for x in range(length):
            value = row_data[x % len(row_data)]
            self.add(value, user=first and x == 0, last=last and x == length - 1, gap=self.gap(chance))


def build(rng):
    stream = Stream(rng)
    frames = []

    # beats before a configuration is held, then unframed beats
    for _ in range(5):
        stream.add(rng.integers(0, 65536), unconfigured=True)
    for n in range(7):
        stream.add(rng.integers(0, 65536), last=(n == 3))

    bases = [0x00100000, 0x00200000, 0x00300000]

    # frame A: full frame, a pixel a cycle, then two lines beyond 480
    image = texture(rng)
    data = samples(rng, image, 4, overflow=0.002)
    frames.append(dict(discard=False, shift=4, previous_valid=1, threshold=0x1000,
                       bases=list(bases), in_use=0, name="A"))
    for row in range(reference.HEIGHT):
        stream.line(data[row], reference.WIDTH, first=(row == 0))
    for _ in range(2):
        stream.line(data[5], reference.WIDTH)

    # frame B: short line, long line, a line without pix_tlast, then a pix_tuser in line 300
    image = texture(rng)
    data = samples(rng, image, 9, overflow=0.01)
    frames.append(dict(discard=False, shift=9, previous_valid=0, threshold=0x800,
                       bases=list(bases), in_use=0, name="B"))
    for row in range(300):
        if row == 10:
            stream.line(data[row], 300, first=False, chance=0.1)
        elif row == 20:
            stream.line(np.concatenate([data[row], data[row][:60]]), 700, chance=0.1)
        elif row == 30:
            stream.line(data[row], reference.WIDTH, last=False, chance=0.1)
            stream.line(data[row], 50, chance=0.1)
        else:
            stream.line(data[row], reference.WIDTH, first=(row == 0), chance=0.1)
    stream.line(data[300], 100, last=False, chance=0.1)

    # frame C: discarded, slot 2 still in use
    image = texture(rng)
    data = samples(rng, image, 0)
    frames.append(dict(discard=True, shift=0, previous_valid=0, threshold=0x1000,
                       bases=list(bases), in_use=0b100, name="C"))
    for row in range(3):
        stream.line(data[row], reference.WIDTH, first=(row == 0))

    # frame D: short frame of 200 lines, eight-bit samples with a few above 255, slot 2 moved
    bases = [0x00100000, 0x00200000, 0x00380000]
    image = texture(rng)
    data = samples(rng, image, 0, overflow=0.01)
    frames.append(dict(discard=False, shift=0, previous_valid=0, threshold=0x40000,
                       bases=list(bases), in_use=0, name="D"))
    for row in range(200):
        stream.line(data[row], reference.WIDTH, first=(row == 0), chance=0.02)

    # frame E: a first line of one beat, threshold zero, slot 0 moved
    bases = [0x00140000, 0x00200000, 0x00380000]
    image = texture(rng)
    data = samples(rng, image, 2)
    frames.append(dict(discard=False, shift=2, previous_valid=0, threshold=0,
                       bases=list(bases), in_use=0, name="E"))
    stream.line(data[0], 1, first=True)
    for row in range(1, reference.HEIGHT):
        stream.line(data[row], reference.WIDTH)

    return stream, frames


def expected_slots(frames):
    """slot, previous slot and tracking of each frame start, as the builder chooses them."""
    slot = 2
    previous_built = False
    first_done = False
    for frame in frames:
        following = (slot + 1) % 3
        if frame["in_use"] >> following & 1:
            frame["discard"] = True
            previous_built = False
            continue
        frame["slot"] = following
        frame["previous_slot"] = slot
        frame["track"] = int(previous_built) if first_done else frame["previous_valid"]
        slot = following
        previous_built = True
        first_done = True


def write(directory, stream, frames, images, windows):
    with open(os.path.join(directory, "beats.hex"), "w") as handle:
        for data, user, last, gap, unconfigured in stream.beats:
            value = unconfigured << 26 | gap << 18 | user << 17 | last << 16 | data
            handle.write(f"{value:07x}\n")
    with open(os.path.join(directory, "frames.txt"), "w") as handle:
        handle.write(f"{windows[0]:x}\n")
        built = 0
        for frame, window in zip(frames, windows[1:]):
            fields = [
                int(frame["discard"]),
                frame["shift"],
                frame["previous_valid"],
                frame["threshold"],
                frame["bases"][0] >> 12,
                frame["bases"][1] >> 12,
                frame["bases"][2] >> 12,
                frame["in_use"],
                frame.get("slot", 0),
                frame.get("previous_slot", 0),
                frame.get("track", 0),
                window,
                0 if frame["discard"] else built + 1,
            ]
            if not frame["discard"]:
                built += 1
            handle.write(" ".join(f"{value:x}" for value in fields) + "\n")
    for index, image in enumerate(images):
        with open(os.path.join(directory, f"expected_{index}.hex"), "w") as handle:
            for address in range(0, reference.SLOT_SIZE, 16):
                word = int.from_bytes(image[address:address + 16], "little")
                handle.write(f"{word:032x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", help="folder of the project model, to check the reference against it")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    stream, frames = build(rng)
    expected_slots(frames)
    configs = [(frame["discard"], frame["shift"]) for frame in frames]
    beats = [(data, user, last) for data, user, last, _, unconfigured in stream.beats if not unconfigured]
    levels0, windows = reference.run_framing(beats, configs)
    masks = [sum(EVENT_BITS[name] for name in window) for window in windows]

    images = []
    model = None
    if arguments.model:
        sys.path.insert(0, arguments.model)
        import ofe_model as model
    for frame, level0 in zip(frames, levels0):
        if frame["discard"]:
            continue
        levels, words, image = reference.frame_image(level0, frame["threshold"])
        images.append(image)
        valid = [sum(1 for row in words[level] for word in row if word) for level in range(3)]
        print(f"frame {frame['name']}: slot {frame['slot']}, valid descriptors {valid}")
        if model is not None:
            model_levels = model.build_pyramid(level0)
            model_words = [[model.encode_descriptor(entry) for entry in
                            model.level_descriptors(model_levels[level], level, frame["threshold"])]
                           for level in range(3)]
            same_pyramid = all(np.array_equal(a, b) for a, b in zip(levels, model_levels))
            same_words = all(words[level][n // 80][n % 80] == model_words[level][n]
                             for level in range(3) for n in range(4800))
            print(f"frame {frame['name']}: model pyramid {'agrees' if same_pyramid else 'DIFFERS'}, "
                  f"model descriptors {'agree' if same_words else 'DIFFER'}")
            if not (same_pyramid and same_words):
                sys.exit(1)
    write(arguments.directory, stream, frames, images, masks)
    print(f"{len(stream.beats)} beats, {len(images)} built frames, event windows "
          + " ".join(f"{mask:02x}" for mask in masks))


if __name__ == "__main__":
    main()
