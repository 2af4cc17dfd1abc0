#!/usr/bin/env python3
"""Reference of the indexed color history and vector writer for the ich testbench."""

import argparse
import random
import sys

ENTRIES = 32


class History:
    def __init__(self):
        self.entries = [(0, 0, 0, 0)] * ENTRIES
        self.count = 0

    def clear(self):
        self.count = 0

    def best(self, pixel):
        best_index = None
        best_error = None
        for index in range(self.count):
            error = sum(abs(a - b) for a, b in zip(pixel, self.entries[index]))
            if best_error is None or error < best_error:
                best_index = index
                best_error = error
        return best_index, best_error

    def push(self, pixels):
        self.entries = [pixels[2], pixels[1], pixels[0]] + self.entries[:ENTRIES - 3]
        self.count = min(ENTRIES, self.count + 3)

    def move_to_front(self, indices):
        used = sorted(set(indices))
        rest = [index for index in range(ENTRIES) if index not in used]
        self.entries = [self.entries[index] for index in used + rest]


def pack_pixels(pixels):
    word = 0
    for k, pixel in enumerate(pixels):
        for c, value in enumerate(pixel):
            word |= value << (40 * k + 10 * c)
    return word


class Slice:
    """Colour statistics of one slice: sample depth, chroma format and a small palette."""

    def __init__(self, rng):
        self.rng = rng
        self.bits = rng.choice((8, 10))
        self.fmt420 = rng.random() < 0.3
        self.limit = (1 << self.bits) - 1
        size = rng.choice((1, 2, 3, 4, 6, 10))
        self.palette = [self.colour() for _ in range(size)]
        self.noise = rng.choice((0, 0, 1, 2, 8))

    def colour(self):
        pixel = [self.rng.randint(0, self.limit) for _ in range(4)]
        if self.fmt420:
            pixel[3] = 0
        return tuple(pixel)

    def sample(self, history):
        rng = self.rng
        roll = rng.random()
        if roll < 0.15 and history.count > 29:
            pixel = history.entries[rng.randint(29, history.count - 1)]
        elif roll < 0.30 and history.count > 0:
            pixel = history.entries[rng.randint(0, history.count - 1)]
        elif roll < 0.40:
            pixel = self.colour()
        else:
            pixel = rng.choice(self.palette)
        if self.noise and rng.random() < 0.5:
            pixel = list(pixel)
            c = rng.randint(0, 2 if self.fmt420 else 3)
            pixel[c] = min(self.limit, max(0, pixel[c] + rng.randint(-self.noise, self.noise)))
            pixel = tuple(pixel)
        return pixel

    def group(self, history):
        return [self.sample(history) for _ in range(3)]


def schedule(rng, groups):
    """Decision cycle of every group and the groups that start a slice."""
    times = []
    starts = set()
    t = 8
    slice_left = 0
    for g in range(groups):
        if slice_left == 0:
            starts.add(g)
            slice_left = rng.choice((rng.randint(1, 12), rng.randint(20, 400)))
        slice_left -= 1
        if g > 0:
            roll = rng.random()
            t += 2 if roll < 0.6 else 4 if roll < 0.85 else 6
        times.append(t)
    return times, starts


def write_vectors(out, groups, seed):
    rng = random.Random(seed)
    times, starts = schedule(rng, groups)

    match_at = {}
    update_at = {}
    cand_at = {}
    clear_at = set()
    for g, t in enumerate(times):
        match_at[t - 2] = g
        update_at[t + 1] = g
        if g > 0 and t - times[g - 1] == 2:
            cand_at[t - 2] = g - 1
        if g in starts:
            first = times[g - 1] + 1 if g > 0 else 2
            clear_at.add(rng.randint(first, t - 1))

    history = History()
    slice_colours = Slice(rng)
    candidates = {}
    results = {}
    pending = None
    expected = {}
    stats = {"groups": 0, "hits": 0, "push_back_to_back": 0, "ich_back_to_back": 0,
             "old_tail_least": 0, "ties": 0, "clears": len(clear_at), "clear_with_update": 0,
             "clear_at_match": 0, "clear_after_match": 0}
    last = times[-1] + 3
    held = None

    for cycle in range(last):
        clear = cycle in clear_at
        match_valid = cycle in match_at
        cand_valid = cycle in cand_at
        upd_valid = cycle in update_at
        upd_ich = 0
        upd_mpp = 0
        upd_index = rng.getrandbits(15)
        match_pixels = rng.getrandbits(120)
        cand_p = rng.getrandbits(120)
        cand_m = rng.getrandbits(120)
        upd_pixels = rng.getrandbits(120)

        if clear:
            slice_colours = Slice(rng)
            stats["clear_with_update"] += int(upd_valid)
            stats["clear_at_match"] += int(match_valid)
            stats["clear_after_match"] += int(pending is not None)

        if match_valid:
            pixels = slice_colours.group(history)
            match_pixels = pack_pixels(pixels)

        if cand_valid:
            h = cand_at[cycle]
            pair = (slice_colours.group(history), slice_colours.group(history))
            candidates[h] = pair
            cand_p = pack_pixels(pair[0])
            cand_m = pack_pixels(pair[1])

        if upd_valid:
            h = update_at[cycle]
            back_to_back = h in candidates
            roll = rng.random()
            if history.count > 0 and roll < 0.35:
                upd_ich = 1
                own = results.get(h)
                if own and own[0] and rng.random() < 0.5 and max(own[1]) < history.count:
                    indices = own[1]
                else:
                    indices = [rng.randint(0, history.count - 1) for _ in range(3)]
                    if rng.random() < 0.3:
                        indices = [indices[0]] * 3
                upd_index = indices[0] | indices[1] << 5 | indices[2] << 10
                if back_to_back:
                    stats["ich_back_to_back"] += 1
            else:
                upd_mpp = int(roll > 0.7)
                if back_to_back:
                    recon = candidates.pop(h)[upd_mpp]
                    stats["push_back_to_back"] += 1
                else:
                    recon = slice_colours.group(history)
                upd_pixels = pack_pixels(recon)

        if match_valid and upd_valid:
            sys.exit("an update in the same cycle as a match is outside the timing rules")

        # the match of the cycle before sees this cycle's clear or update
        if clear:
            history.clear()
        elif upd_valid:
            if upd_ich:
                history.move_to_front([(upd_index >> (5 * k)) & 31 for k in range(3)])
            else:
                history.push(recon)

        if pending is not None:
            g, pixels, seen = pending
            hit = int(history.count > 0)
            indices = [0, 0, 0]
            errors = [0, 0, 0]
            chosen = [(0, 0, 0, 0)] * 3
            if hit:
                for k, pixel in enumerate(pixels):
                    index, error = history.best(pixel)
                    indices[k] = index
                    errors[k] = error
                    chosen[k] = history.entries[index]
                    tied = sum(1 for j in range(history.count)
                               if sum(abs(a - b) for a, b in zip(pixel, history.entries[j])) == error)
                    stats["ties"] += int(tied > 1)
                    old_count, old_entries = seen
                    if upd_valid and not upd_ich and old_count > 29:
                        old_errors = [sum(abs(a - b) for a, b in zip(pixel, old_entries[j]))
                                      for j in range(old_count)]
                        if min(old_errors[29:]) < min(old_errors[:29]):
                            stats["old_tail_least"] += 1
            results[g] = (hit, indices)
            expected[cycle + 1] = (hit, indices, errors, chosen)
            stats["groups"] += 1
            stats["hits"] += hit
            pending = None

        if match_valid:
            pending = (match_at[cycle], pixels, (history.count, list(history.entries)))

        check = expected.pop(cycle, None)
        if check is None:
            tail = "0 0 0000 000000000 " + "0" * 30
        else:
            hit, indices, errors, chosen = check
            index_word = indices[0] | indices[1] << 5 | indices[2] << 10
            error_word = errors[0] | errors[1] << 12 | errors[2] << 24
            tail = "1 %x %04x %09x %030x" % (hit, index_word, error_word, pack_pixels(chosen))

        # the request of a match goes out a cycle ahead, and the two cycles swap their unused pixels
        row = [clear, 0, cand_valid, upd_valid, upd_ich, upd_mpp, match_pixels, cand_p, cand_m, upd_pixels,
               upd_index, tail]
        if match_valid:
            held[1] = 1
            held[6], row[6] = row[6], held[6]
        if held is not None:
            write_row(out, held)
        held = row

    write_row(out, held)
    return stats


def write_row(out, row):
    control = 0
    for bit in row[:6]:
        control = control << 1 | bit
    out.write("%02x %030x %030x %030x %030x %04x %s\n" % (control, *row[6:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--groups", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default="build/ich/ich_vectors.txt")
    args = parser.parse_args()
    with open(args.out, "w") as out:
        stats = write_vectors(out, args.groups, args.seed)
    for name, value in stats.items():
        print("%-18s %d" % (name, value))


if __name__ == "__main__":
    main()
