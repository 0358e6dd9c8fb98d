#!/usr/bin/env python3
# Doppler array reference vectors

import argparse
import math
import os
import random


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def pack(power):
    if power < (1 << 16):
        return power
    exponent = power.bit_length() - 1 - 15
    return (exponent << 16) | (power >> exponent)


def linear(packed):
    return (packed & 0xFFFF) << (packed >> 16)


def make_table(rng):
    table = []
    for e in range(256):
        angle = 2 * math.pi * e / 1024
        table.append([round(32767 * math.cos(angle)), round(32767 * math.sin(angle))])

    # Put extremes in a few entries that phasors use, to reach the saturation
    # of the rounding and the 17-bit negations
    used = rng.sample(range(0, 256, 8), 8)
    for e in used[:4]:
        table[e] = [rng.choice([-32768, 32767]), rng.choice([-32768, 32767])]

    # Put others on rounding edges, where (value + 128) is a multiple of 256
    for e in used[4:]:
        table[e] = [256 * rng.randrange(-127, 127) + 128, 256 * rng.randrange(-127, 127) - 128]
    return table


def phasor(table, h, age):
    index = 8 * (((h - 48) * age) % 128)
    quadrant = index >> 8
    cosine, sine = table[index & 255]
    c, s = [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][quadrant]
    return sat((c + 128) >> 8, 8), sat((s + 128) >> 8, 8)


def make_samples(rng, signal_bin, signal_hyp, newest, style):
    samples = {}
    for w in range(64):
        for slot in range(16):
            age = (newest - slot) % 16
            for port in range(4):
                if style == "flat":
                    # The same samples in every bin
                    flat = random.Random(slot * 4 + port)
                    i = flat.randint(-2000, 2000)
                    q = flat.randint(-2000, 2000)
                elif style == "full":
                    # Full-scale samples in every bin, -32768 among them
                    i = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
                    q = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
                elif w == 0:
                    # Every hypothesis ties in an empty bin
                    i = 0
                    q = 0
                else:
                    i = rng.randint(-300, 300)
                    q = rng.randint(-300, 300)
                    if abs(w - signal_bin) <= 1:
                        amplitude = 20000 if w == signal_bin else 6000
                        turn = -(signal_hyp - 48) * age / 128 + port * 0.2
                        i += round(amplitude * math.cos(2 * math.pi * turn))
                        q += round(amplitude * math.sin(2 * math.pi * turn))
                    i = sat(i, 16)
                    q = sat(q, 16)
                samples[w, slot, port] = (i, q)
    return samples


def update_powers(table, samples, newest, mask):
    phasors = [[phasor(table, h, a) for a in range(16)] for h in range(96)]
    powers = {}
    for w in range(64):
        for h in range(96):
            total = 0
            for port in range(4):
                y_i = 0
                y_q = 0
                for age in range(16):
                    slot = (newest - age) % 16
                    if not (mask >> (slot * 4 + port)) & 1:
                        continue
                    x_i, x_q = samples[w, slot, port]
                    p_i, p_q = phasors[h][age]
                    y_i += x_i * p_i - x_q * p_q
                    y_q += x_i * p_q + x_q * p_i
                total += (y_i >> 8) ** 2 + (y_q >> 8) ** 2
            powers[w, h] = total
    return powers


def profile(powers):
    entries = []
    for w in range(64):
        best_h = 0
        for h in range(96):
            if pack(powers[w, h]) > pack(powers[w, best_h]):
                best_h = h
        entries.append((pack(powers[w, best_h]), best_h))
    return entries


def detect(entries, fp_shift, det_shift):
    peak = 0
    for w in range(64):
        if entries[w][0] > entries[peak][0]:
            peak = w
    noise = sum(linear(packed) for packed, _ in entries) >> 6
    detected = linear(entries[peak][0]) >= noise << det_shift
    threshold = linear(entries[peak][0]) >> fp_shift
    first = next(w for w in range(64) if linear(entries[w][0]) >= threshold)
    return {
        "peak_w": peak,
        "peak_pw": entries[peak][0],
        "hyp": entries[peak][1],
        "noise": pack(noise),
        "fp_w": first,
        "fp_pw": entries[first][0],
        "detected": int(detected),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    table = make_table(rng)
    store = {}
    updates = []

    # Two updates back to back on different UEs, one with full-scale data, and
    # one with equal bins, where the peak ties and detection meets its bound
    plans = [
        {"ue": 1, "style": "signal"},
        {"ue": 2, "style": "signal"},
        {"ue": 3, "style": "full"},
        {"ue": 0, "style": "flat"},
    ]
    for number, plan in enumerate(plans):
        newest = rng.randrange(16)
        signal_bin = rng.randrange(2, 62)
        signal_hyp = rng.randrange(96)
        mask = rng.getrandbits(64) | rng.getrandbits(64) | rng.getrandbits(64)
        mask |= 0xF << (newest * 4)
        if plan["style"] == "full":
            mask = (1 << 64) - 1
        fp_shift = 0 if plan["style"] == "flat" else rng.randrange(16)
        det_shift = 0 if plan["style"] == "flat" else rng.randrange(8)
        print(f"reference: update {number}, UE {plan['ue']}, newest slot {newest}, "
              f"signal at bin {signal_bin} and hypothesis {signal_hyp}", flush=True)

        samples = make_samples(rng, signal_bin, signal_hyp, newest, plan["style"])
        for (w, slot, port), value in samples.items():
            store[plan["ue"], w, slot, port] = value
        powers = update_powers(table, samples, newest, mask)
        entries = profile(powers)
        result = detect(entries, fp_shift, det_shift)
        print(f"reference: peak at bin {result['peak_w']}, hypothesis {result['hyp']}, "
              f"first path at bin {result['fp_w']}, detected {result['detected']}", flush=True)
        updates.append({
            "ue": plan["ue"], "newest": newest, "mask": mask, "fp": fp_shift, "det": det_shift,
            "check_bin": signal_bin, "powers": powers, "entries": entries, "result": result,
        })

    # Sine table, one entry a line
    with open(os.path.join(arguments.out, "sine.hex"), "w") as file:
        for cosine, sine in table:
            file.write(f"{(sine & 0xFFFF) << 16 | (cosine & 0xFFFF):08x}\n")

    # Store, one operand bus word for each UE and bin
    with open(os.path.join(arguments.out, "store.hex"), "w") as file:
        for ue in range(4):
            for w in range(64):
                word = 0
                for slot in range(16):
                    for port in range(4):
                        i, q = store.get((ue, w, slot, port), (0, 0))
                        word |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * (slot * 4 + port))
                file.write(f"{word:0512x}\n")

    # Requests and expected results
    with open(os.path.join(arguments.out, "updates.hex"), "w") as file:
        for update in updates:
            file.write(f"{update['ue']:x} {update['newest']:x} {update['mask']:016x} "
                       f"{update['fp']:x} {update['det']:x} {update['check_bin']:02x}\n")
    with open(os.path.join(arguments.out, "profile.hex"), "w") as file:
        for update in updates:
            for packed, h in update["entries"]:
                file.write(f"{h << 21 | packed:07x}\n")
    with open(os.path.join(arguments.out, "power.hex"), "w") as file:
        for update in updates:
            for h in range(96):
                file.write(f"{update['powers'][update['check_bin'], h]:011x}\n")
    with open(os.path.join(arguments.out, "detect.hex"), "w") as file:
        for update in updates:
            r = update["result"]
            file.write(f"{r['peak_w']:02x} {r['peak_pw']:06x} {r['hyp']:02x} {r['noise']:06x} "
                       f"{r['fp_w']:02x} {r['fp_pw']:06x} {r['detected']:x}\n")
    print(f"reference: {len(updates)} updates written to {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
