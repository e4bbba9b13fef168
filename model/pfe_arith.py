#!/usr/bin/env python3
# Force tile arithmetic

import math
import sys

from pfe_tables import (C_LSB, F_LSB, G_LSB, H_MAX, K_LSB, R0SQ_LSB_U2, RC2_U,
                        TABLES, U_NM)

MASK32 = (1 << 32) - 1
MASK10 = (1 << 10) - 1
HOME_BEADS = 1024
OWNER_BANKS = 8
COEFF_BANKS = 16
DEFAULT_SLOTS = 8

OP_PAIR = 0
OP_FLUSH = 1
OP_END = 2
OP_RESERVED = 3

COULOMB_F = 138.935458
FIRST_RESTRAINT_TYPE = 48


# Rounding and saturation

def rhe(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, low, high):
    return low if value < low else high if value > high else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Lane record

class Record:
    __slots__ = ("xi", "yi", "zi", "type_i", "sign_i", "xj", "yj", "zj", "type_j",
                 "sign_j", "owner", "restraint", "slot", "op")

    def __init__(self, **fields):
        for name in self.__slots__:
            setattr(self, name, fields.get(name, 0))


def decode_record(word):
    return Record(
        xi=word & 0xFFFF,
        yi=(word >> 16) & 0xFFFF,
        zi=(word >> 32) & 0xFFFF,
        type_i=(word >> 48) & 0x3F,
        sign_i=(word >> 54) & 1,
        xj=(word >> 55) & 0xFFFF,
        yj=(word >> 71) & 0xFFFF,
        zj=(word >> 87) & 0xFFFF,
        type_j=(word >> 103) & 0x3F,
        sign_j=(word >> 109) & 1,
        owner=(word >> 110) & 0x3FF,
        restraint=(word >> 120) & 1,
        slot=(word >> 121) & 0xF,
        op=(word >> 125) & 3,
    )


def encode_record(xi=0, yi=0, zi=0, type_i=0, sign_i=0, xj=0, yj=0, zj=0, type_j=0,
                  sign_j=0, owner=0, restraint=0, slot=0, op=OP_PAIR):
    word = xi & 0xFFFF
    word |= (yi & 0xFFFF) << 16
    word |= (zi & 0xFFFF) << 32
    word |= (type_i & 0x3F) << 48
    word |= (sign_i & 1) << 54
    word |= (xj & 0xFFFF) << 55
    word |= (yj & 0xFFFF) << 71
    word |= (zj & 0xFFFF) << 87
    word |= (type_j & 0x3F) << 103
    word |= (sign_j & 1) << 109
    word |= (owner & 0x3FF) << 110
    word |= (restraint & 1) << 120
    word |= (slot & 0xF) << 121
    word |= (op & 3) << 125
    return word


def pair_record(xi, yi, zi, type_i, sign_i, xj, yj, zj, type_j, sign_j, owner, slot,
                restraint=0):
    return encode_record(xi, yi, zi, type_i, sign_i, xj, yj, zj, type_j, sign_j, owner,
                         restraint, slot, OP_PAIR)


def flush_record(owner, slot):
    return encode_record(owner=owner, slot=slot, op=OP_FLUSH)


def end_record():
    return encode_record(op=OP_END)


# Coefficient address

def coeff_code(type_i, type_j, restraint):
    if restraint:
        a, b = type_i, type_j
    else:
        a, b = min(type_i, type_j), max(type_i, type_j)
    return ((a & 0x3F) << 6) | (b & 0x3F)


def hash_fold(a, b):
    return (b & 0xF) ^ (((b >> 4) & 3) << 2 | (a & 3))


def bit(value, index):
    return (value >> index) & 1


def hash_crc(a, b):
    # CRC-4 (x^4 + x + 1) of the address {a[1:0], b[5:0]}
    f0 = bit(b, 0) ^ bit(b, 3) ^ bit(b, 4) ^ bit(a, 0)
    f1 = bit(b, 0) ^ bit(b, 1) ^ bit(b, 3) ^ bit(b, 5) ^ bit(a, 0) ^ bit(a, 1)
    f2 = bit(b, 1) ^ bit(b, 2) ^ bit(b, 4) ^ bit(a, 0) ^ bit(a, 1)
    f3 = bit(b, 2) ^ bit(b, 3) ^ bit(b, 5) ^ bit(a, 1)
    return f0 | f1 << 1 | f2 << 2 | f3 << 3


# Bank hash of the coefficient memory
BANK_HASH = hash_crc


def coeff_address(code, hash_function=None):
    hash_function = hash_function or BANK_HASH
    a = (code >> 6) & 0x3F
    b = code & 0x3F
    address = ((a & 3) << 6) | b
    bank = ((a >> 2) & 0xF) ^ hash_function(a, b)
    return bank, address


def coeff_code_of(bank, address, hash_function=None):
    hash_function = hash_function or BANK_HASH
    low = (address >> 6) & 3
    b = address & 0x3F
    high = bank ^ hash_function(low, b)
    return (((high << 2) | low) << 6) | b


def record_address(record, hash_function=None):
    return coeff_address(coeff_code(record.type_i, record.type_j, record.restraint),
                         hash_function)


def normalize_memory(memory, hash_function=None):
    table = {}
    for key, entry in memory.items():
        if isinstance(key, tuple):
            table[key] = entry
        else:
            table[coeff_address(key, hash_function)] = entry
    return table


# Coefficient entries

def encode_pair_entry(c12, c6, coulomb):
    c12_lsb = round(c12 / C_LSB["12"])
    c6_lsb = round(c6 / C_LSB["6"])
    coulomb_lsb = round(coulomb / C_LSB["c"])
    if not (0 <= c12_lsb < 4096 and 0 <= c6_lsb < 4096 and 0 <= coulomb_lsb < 1024):
        raise ValueError(f"pair coefficients out of range: {c12}, {c6}, {coulomb}")
    return (c12_lsb << 22) | (c6_lsb << 10) | coulomb_lsb


def encode_restraint_entry(k, r0):
    k_lsb = round(k / K_LSB)
    r0sq = round((r0 / U_NM) ** 2 / R0SQ_LSB_U2)
    if not (0 <= k_lsb < 4096 and 0 <= r0sq < (1 << 22)):
        raise ValueError(f"restraint constants out of range: {k}, {r0}")
    return (k_lsb << 22) | r0sq


def decode_pair_entry(entry):
    return ((entry >> 22) & 0xFFF) * C_LSB["12"], ((entry >> 10) & 0xFFF) * C_LSB["6"], \
        (entry & 0x3FF) * C_LSB["c"]


def decode_restraint_entry(entry):
    return ((entry >> 22) & 0xFFF) * K_LSB, math.sqrt((entry & 0x3FFFFF) * R0SQ_LSB_U2) * U_NM


def coulomb_scale(charge_i, charge_j, epsilon_r=15.0):
    return COULOMB_F * abs(charge_i * charge_j) / epsilon_r


def harmonic_to_r2_constant(kb, r0):
    # Match the curvature of kb/2 (r - r0)^2 at r0 with k/4 (r^2 - r0^2)^2
    return kb / (2.0 * r0 * r0)


# Physical units

def nm_to_u(length_nm):
    return round(length_nm / U_NM)


def box_lengths(box_nm):
    return tuple(nm_to_u(length) for length in box_nm)


def position_fraction(coordinate_nm, box_nm):
    return round(coordinate_nm / box_nm * 65536) & 0xFFFF


def force_to_lsb(force):
    return force / F_LSB


def lsb_to_force(value):
    return value * F_LSB


# Pair arithmetic

def table_value(basis, segment, t, tt):
    c0, c1, c2 = TABLES[basis][segment]
    return sat(c0 + rhe(c1 * t, 12) + rhe(c2 * tt, 12), 0, H_MAX)


def geometry(record, box):
    ds = []
    r2 = 0
    saturated = False
    for frac_i, frac_j, length in ((record.xi, record.xj, box[0]),
                                   (record.yi, record.yj, box[1]),
                                   (record.zi, record.zj, box[2])):
        dfrac = signed(frac_i - frac_j, 16)
        d = rhe(dfrac * length, 16)
        if abs(d) > 4095:
            saturated = True
        magnitude = min(abs(d), 4095)
        ds.append(sat(d, -4095, 4095))
        r2 += magnitude * magnitude
    inside = r2 < RC2_U and not saturated
    return ds, r2, inside


def scale(record, entry, r2):
    if record.restraint:
        k = (entry >> 22) & 0xFFF
        r0sq = entry & 0x3FFFFF
        delta = (r0sq << 4) - r2
        dp = sat(rhe(delta, 3), -(1 << 23), (1 << 23) - 1)
        acc = (k * dp) << 9
    else:
        segment = (r2 >> 17) & 0x7F
        t = (r2 >> 5) & 0xFFF
        tt = rhe(t * t, 12)
        h12 = table_value("12", segment, t, tt)
        h6 = table_value("6", segment, t, tt)
        hc = table_value("c", segment, t, tt)
        c12 = (entry >> 22) & 0xFFF
        c6 = (entry >> 10) & 0xFFF
        cc = entry & 0x3FF
        sigma = 1 if record.sign_i == record.sign_j else -1
        acc = ((c12 * h12) << 9) - ((c6 * h6) << 6) + sigma * (cc * hc)
    limit = (1 << 23) - 1
    return sat(rhe(acc, 17), -limit, limit)


def pair_force(record, entry, box):
    if not isinstance(record, Record):
        record = decode_record(record)
    ds, r2, inside = geometry(record, box)
    if record.restraint:
        inside = True
    g = scale(record, entry, r2)
    limit = (1 << 21) - 1
    force = tuple(sat(rhe(g * d, 12), -limit, limit) for d in ds)
    return inside, force


# Tile

class Tile:
    def __init__(self, box, slots=DEFAULT_SLOTS):
        self.box = box
        self.slots = slots
        self.sums = [[0, 0, 0, 0] for _ in range(slots)]

    def process(self, word, entry):
        record = decode_record(word)
        if record.slot >= self.slots or record.op not in (OP_PAIR, OP_FLUSH):
            raise ValueError("record should not reach a tile")
        slot = self.sums[record.slot]
        if record.op == OP_FLUSH:
            output = None
            if slot[3] != 0:
                output = (record.owner, slot[0], slot[1], slot[2], slot[3])
            self.sums[record.slot] = [0, 0, 0, 0]
            return output
        inside, force = pair_force(record, entry, self.box)
        if not inside:
            return None
        for axis in range(3):
            slot[axis] = (slot[axis] + force[axis]) & MASK32
        slot[3] = (slot[3] + 1) & MASK10
        return (record.owner, (-force[0]) & MASK32, (-force[1]) & MASK32,
                (-force[2]) & MASK32, 1)

    def run(self, words, entries):
        outputs = []
        for word, entry in zip(words, entries):
            output = self.process(word, entry)
            if output is not None:
                outputs.append(output)
        return outputs


# Engine

class Engine:
    def __init__(self, memory, box, slots=DEFAULT_SLOTS, hash_function=None):
        self.memory = normalize_memory(memory, hash_function)
        self.hash_function = hash_function
        self.box = box
        self.slots = slots
        self.tiles = [Tile(box, slots) for _ in range(OWNER_BANKS)]
        self.words = [[0, 0, 0, 0] for _ in range(HOME_BEADS)]

    def entry_for(self, record):
        return self.memory.get(record_address(record, self.hash_function), 0)

    def step(self, lanes):
        counters = {"pairs": 0, "flushes": 0, "dropped": 0}
        leftovers = []
        for lane, words in enumerate(lanes):
            tile = self.tiles[lane]
            position = 0
            ended = False
            while position < len(words):
                word = words[position]
                position += 1
                record = decode_record(word)
                if record.op == OP_END:
                    ended = True
                    break
                if record.op == OP_RESERVED or record.slot >= self.slots:
                    counters["dropped"] += 1
                    continue
                counters["pairs" if record.op == OP_PAIR else "flushes"] += 1
                output = tile.process(word, self.entry_for(record))
                if output is not None:
                    self.add(output)
            if not ended:
                raise ValueError(f"lane {lane} has no end-of-step record")
            leftovers.append(words[position:])
        export = []
        for index in range(HOME_BEADS):
            export.append(tuple(self.words[index]))
            self.words[index] = [0, 0, 0, 0]
        return export, counters, leftovers

    def add(self, output):
        word = self.words[output[0]]
        for field in range(4):
            word[field] = (word[field] + output[field + 1]) & MASK32


def engine_step(lanes, memory, box, slots=DEFAULT_SLOTS, hash_function=None):
    engine = Engine(memory, box, slots, hash_function)
    export, counters, _ = engine.step(lanes)
    return export, counters


# Floating-point reference

def physical_pair_force(record, entry, box):
    if not isinstance(record, Record):
        record = decode_record(record)
    vector = []
    for frac_i, frac_j, length in ((record.xi, record.xj, box[0]),
                                   (record.yi, record.yj, box[1]),
                                   (record.zi, record.zj, box[2])):
        vector.append(signed(frac_i - frac_j, 16) * length / 65536.0 * U_NM)
    r = math.sqrt(sum(component * component for component in vector))
    if record.restraint:
        k, r0 = decode_restraint_entry(entry)
        g = k * (r0 * r0 - r * r)
    else:
        c12, c6, cc = decode_pair_entry(entry)
        rc = 4096 * U_NM
        sigma = 1.0 if record.sign_i == record.sign_j else -1.0
        g = (c12 * 12.0 * (r ** -14 - rc ** -14) - c6 * 6.0 * (r ** -8 - rc ** -8)
             + sigma * cc * (r ** -3 - rc ** -3))
    return r, tuple(force_to_lsb(g * component) for component in vector)


def main():
    if "--self-test" in sys.argv:
        import test_arith
        return test_arith.main(sys.argv[1:])
    print("usage: pfe_arith.py --self-test [--inject]")
    return 2


if __name__ == "__main__":
    sys.exit(main())
