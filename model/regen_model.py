#!/usr/bin/env python3
# Pieris-REGEN reference model

import sys

import numpy as np

POSITIONS = 2304
WINDOW_CHIPS = 2048
LEAD_CHIPS = 256
SYMBOL_WORDS = 512
TABLE_ENTRIES = 256
SUM_MIN = -32768
SUM_MAX = 32767

# Saturation flag expectations
SAT_CLEAR = 0
SAT_SET = 1
SAT_FREE = 2


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_bits(value, width):
    return value & ((1 << width) - 1)


# Table entry packing

def header_entry(x_state, y_state, channels):
    assert 1 <= channels <= 8
    return to_bits(x_state, 25) | to_bits(y_state, 25) << 25 | (channels - 1) << 50


def channel_entry(gain, code, sf, branch, symbol_base):
    sf_log = sf.bit_length() - 1
    assert sf == 1 << sf_log and 1 <= sf_log <= 8
    assert 0 <= code < sf and 0 <= gain <= 255 and branch in (0, 1)
    assert 0 <= symbol_base < SYMBOL_WORDS
    return gain | code << 8 | (sf_log - 1) << 16 | branch << 19 | symbol_base << 20


def path_entry(context_base, antenna, delay, tap_i, tap_q, shift):
    assert 0 <= context_base < TABLE_ENTRIES and antenna in (0, 1)
    assert 0 <= delay <= 255 and 0 <= shift <= 15
    assert -2048 <= tap_i <= 2047 and -2048 <= tap_q <= 2047
    return (context_base | antenna << 8 | delay << 9 | to_bits(tap_i, 12) << 17
            | to_bits(tap_q, 12) << 29 | shift << 41)


def decode_path(entry):
    return {
        "context_base": field(entry, 0, 8),
        "antenna": field(entry, 8, 1),
        "delay": field(entry, 9, 8),
        "tap_i": signed(field(entry, 17, 12), 12),
        "tap_q": signed(field(entry, 29, 12), 12),
        "shift": field(entry, 41, 4),
    }


def decode_channel(entry):
    return {
        "gain": field(entry, 0, 8),
        "code": field(entry, 8, 8),
        "sf": 2 << field(entry, 16, 3),
        "branch": field(entry, 19, 1),
        "symbol_base": field(entry, 20, 9),
    }


def symbol_words_needed(sf):
    return -(-POSITIONS // sf // 64)


# Scrambling code

def scrambling_signs(x_state, y_state):
    x = to_bits(x_state, 25)
    y = to_bits(y_state, 25)
    c1 = np.empty(POSITIONS, dtype=np.int64)
    c2 = np.empty(POSITIONS, dtype=np.int64)
    for q in range(POSITIONS):
        c1[q] = (x ^ y) & 1
        c2[q] = ((x >> 4) ^ (x >> 7) ^ (x >> 18) ^ (y >> 4) ^ (y >> 6) ^ (y >> 17)) & 1
        x_new = (x ^ (x >> 3)) & 1
        y_new = (y ^ (y >> 1) ^ (y >> 2) ^ (y >> 3)) & 1
        x = (x >> 1) | x_new << 24
        y = (y >> 1) | y_new << 24
    return 1 - 2 * c1, 1 - 2 * c2


# OVSF code by the tree rule

def ovsf_signs(code, sf):
    levels = sf.bit_length() - 1
    m = np.arange(POSITIONS) % sf
    reversed_m = np.zeros(POSITIONS, dtype=np.int64)
    for bit in range(levels):
        reversed_m |= ((m >> bit) & 1) << (levels - 1 - bit)
    anded = reversed_m & code
    parity = np.zeros(POSITIONS, dtype=np.int64)
    for bit in range(levels):
        parity ^= (anded >> bit) & 1
    return 1 - 2 * parity


def symbol_signs(symbols, symbol_base, sf):
    position = np.arange(POSITIONS)
    index = position // sf
    signs = np.empty(POSITIONS, dtype=np.int64)
    for p in range(POSITIONS):
        word = symbol_base + int(index[p]) // 64
        if word >= SYMBOL_WORDS or symbols[word] is None:
            raise ValueError(f"symbol word {word} is not loaded")
        signs[p] = 1 - 2 * ((symbols[word] >> (int(index[p]) % 64)) & 1)
    return signs


# User chips at positions 0 to 2303

def user_chips(context, base, symbols):
    header = context[base]
    channels = field(header, 50, 3) + 1
    branch_sum = [np.zeros(POSITIONS, dtype=np.int64), np.zeros(POSITIONS, dtype=np.int64)]
    for c in range(channels):
        channel = decode_channel(context[base + 1 + c])
        if channel["code"] >= channel["sf"]:
            raise ValueError(f"context {base + 1 + c}: code not below SF")
        contribution = (symbol_signs(symbols, channel["symbol_base"], channel["sf"])
                        * ovsf_signs(channel["code"], channel["sf"]) * channel["gain"])
        branch_sum[channel["branch"]] += contribution
    sum_i, sum_q = branch_sum
    assert sum_i.min() >= -2048 and sum_i.max() <= 2047
    assert sum_q.min() >= -2048 and sum_q.max() <= 2047

    c1, c2 = scrambling_signs(field(header, 0, 25), field(header, 25, 25))
    even = np.arange(POSITIONS) & ~1
    parity = np.arange(POSITIONS) & 1
    s = c2[even] * (1 - 2 * parity)
    chip_i = c1 * (sum_i - s * sum_q)
    chip_q = c1 * (sum_q + s * sum_i)
    assert chip_i.min() >= -4096 and chip_i.max() <= 4095
    assert chip_q.min() >= -4096 and chip_q.max() <= 4095
    return chip_i, chip_q


def round_shift(value, shift):
    half = (1 << (shift - 1)) if shift > 0 else 0
    return (value + half) >> shift


def saturate(value):
    return np.clip(value, SUM_MIN, SUM_MAX)


# Rounded and saturated products of one path for window chips 0 to 2047

def path_products(context, path, symbols):
    chip_i, chip_q = user_chips(context, path["context_base"], symbols)
    position = np.arange(WINDOW_CHIPS) - path["delay"] + LEAD_CHIPS
    ci = chip_i[position]
    cq = chip_q[position]
    re = ci * path["tap_i"] - cq * path["tap_q"]
    im = ci * path["tap_q"] + cq * path["tap_i"]
    re = round_shift(re, path["shift"])
    im = round_shift(im, path["shift"])
    product_saturated = bool(np.any(re != saturate(re)) or np.any(im != saturate(im)))
    return saturate(re), saturate(im), product_saturated


def pack_word(value_i, value_q):
    return (int(value_q) & 0xFFFF) << 16 | (int(value_i) & 0xFFFF)


# Every value that some order of saturating adds can leave in one chip

def reachable_sums(updates):
    if len(updates) > 10:
        raise ValueError(f"{len(updates)} order-dependent updates on one chip")
    reach = {0: {(0, 0)}}
    for mask in range(1 << len(updates)):
        for value_i, value_q in reach.get(mask, ()):
            for j, (add_i, add_q) in enumerate(updates):
                if mask >> j & 1:
                    continue
                total = (min(max(value_i + add_i, SUM_MIN), SUM_MAX),
                         min(max(value_q + add_q, SUM_MIN), SUM_MAX))
                reach.setdefault(mask | 1 << j, set()).add(total)
    return reach[(1 << len(updates)) - 1]


def in_order_sum(updates):
    value_i = value_q = 0
    for add_i, add_q in updates:
        value_i = min(max(value_i + add_i, SUM_MIN), SUM_MAX)
        value_q = min(max(value_q + add_q, SUM_MIN), SUM_MAX)
    return value_i, value_q


class Window:
    """Tables as the sequencer reads them, the window's count and symbol words."""

    def __init__(self, context, path, path_count, symbols):
        self.context = list(context)
        self.path = list(path)
        self.path_count = path_count
        self.symbols = list(symbols) + [None] * (SYMBOL_WORDS - len(symbols))

    def check_host_rules(self):
        bases = [field(self.path[k], 0, 8) for k in range(self.path_count)]
        seen = set()
        for k, base in enumerate(bases):
            if k and base < bases[k - 1]:
                raise ValueError(f"path {k}: context base decreases")
            if base in seen and base != bases[k - 1]:
                raise ValueError(f"path {k}: entries of user {base} are not adjacent")
            seen.add(base)

    def drain(self):
        """Canceller words, the saturation expectation and order-dependent alternatives."""
        self.check_host_rules()
        updates = [[[] for _ in range(WINDOW_CHIPS)] for _ in range(2)]
        product_saturated = False
        sum_i = np.zeros((2, WINDOW_CHIPS), dtype=np.int64)
        sum_q = np.zeros((2, WINDOW_CHIPS), dtype=np.int64)
        positive_i = np.zeros((2, WINDOW_CHIPS), dtype=np.int64)
        positive_q = np.zeros((2, WINDOW_CHIPS), dtype=np.int64)
        negative_i = np.zeros((2, WINDOW_CHIPS), dtype=np.int64)
        negative_q = np.zeros((2, WINDOW_CHIPS), dtype=np.int64)
        products = []
        cache = {}
        for k in range(self.path_count):
            path = decode_path(self.path[k])
            key = (path["context_base"], path["delay"], path["tap_i"], path["tap_q"], path["shift"])
            if key not in cache:
                cache[key] = path_products(self.context, path, self.symbols)
            re, im, saturated = cache[key]
            product_saturated |= saturated
            a = path["antenna"]
            products.append((a, re, im))
            sum_i[a] += re
            sum_q[a] += im
            positive_i[a] += np.maximum(re, 0)
            positive_q[a] += np.maximum(im, 0)
            negative_i[a] += np.minimum(re, 0)
            negative_q[a] += np.minimum(im, 0)

        # Chips where no order can saturate take the exact sum
        safe = ((positive_i <= SUM_MAX) & (positive_q <= SUM_MAX)
                & (negative_i >= SUM_MIN) & (negative_q >= SUM_MIN))
        same_sign = (((positive_i == 0) | (negative_i == 0))
                     & ((positive_q == 0) | (negative_q == 0)))
        total_out = ((sum_i > SUM_MAX) | (sum_i < SUM_MIN) | (sum_q > SUM_MAX) | (sum_q < SUM_MIN))

        words = []
        alternatives = []
        for a in range(2):
            for n in range(WINDOW_CHIPS):
                index = a * WINDOW_CHIPS + n
                if safe[a, n] or same_sign[a, n]:
                    words.append(pack_word(saturate(sum_i[a, n]), saturate(sum_q[a, n])))
                    continue
                chip_updates = [(int(re[n]), int(im[n])) for ant, re, im in products
                                if ant == a and (re[n] or im[n])]
                first = in_order_sum(chip_updates)
                words.append(pack_word(*first))
                for value in sorted(reachable_sums(chip_updates) - {first}):
                    alternatives.append((index, pack_word(*value)))

        if product_saturated or bool(np.any(total_out)):
            saturation = SAT_SET
        elif bool(np.all(safe)):
            saturation = SAT_CLEAR
        else:
            saturation = SAT_FREE
        return {"words": words, "saturation": saturation, "alternatives": alternatives}


# Self-test of the code generators

def reference_ovsf(code, sf):
    tree = [[1]]
    while len(tree[0]) < sf:
        tree = [row for parent in tree for row in (parent + parent, parent + [-x for x in parent])]
    return tree[code]


def self_test():
    failures = 0
    for sf in (2, 4, 8, 16, 32, 64, 128, 256):
        for code in range(sf):
            got = list(ovsf_signs(code, sf)[:sf])
            if got != reference_ovsf(code, sf):
                print(f"FAIL ovsf sf {sf} code {code}")
                failures += 1
    print(f"ovsf tree rule: {failures} mismatches over every code of SF 2 to 256")

    c1, c2 = scrambling_signs(1, (1 << 25) - 1)
    balance = int(np.sum(c1))
    print(f"scrambling x=1 y=all ones: first 16 c1 {''.join('0' if v > 0 else '1' for v in c1[:16])}, "
          f"c1 balance over 2304 positions {balance}")
    if abs(balance) > 200:
        print("FAIL scrambling code is not balanced")
        failures += 1

    updates = [(30000, 0), (30000, 0), (-30000, 0)]
    reach = sorted(v[0] for v in reachable_sums(updates))
    print(f"orders of +30000 +30000 -30000 give {reach}")
    if reach != [2767, 30000]:
        print("FAIL reachable sums")
        failures += 1
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_test() else 0)
