#!/usr/bin/env python3
# Force tile arithmetic checks

import math
import random
import sys

import pfe_arith as arith
from pfe_tables import H_MAX, TABLES, U_NM

# Accurate range of the tables for Martini-like coefficients. Below 0.3666 nm h12
# saturates, and near the cutoff only the absolute term of the tolerance matters.
ACCURATE_RANGE_NM = (0.38, 1.1)
TOLERANCE_LSB = 2.0
TOLERANCE_RELATIVE = 1.5e-3


def martini_entries():
    return [
        arith.encode_pair_entry(4 * 5.0 * 0.47 ** 12, 4 * 5.0 * 0.47 ** 6, 0.0),
        arith.encode_pair_entry(4 * 2.0 * 0.47 ** 12, 4 * 2.0 * 0.47 ** 6, 0.0),
        arith.encode_pair_entry(4 * 5.6 * 0.47 ** 12, 4 * 5.6 * 0.47 ** 6,
                                arith.coulomb_scale(1, 1)),
        arith.encode_pair_entry(4 * 3.5 * 0.43 ** 12, 4 * 3.5 * 0.43 ** 6,
                                arith.coulomb_scale(1, 0.5)),
    ]


def place_pair(rng, distance_nm, box_nm):
    vector = [rng.gauss(0, 1) for _ in range(3)]
    norm = math.sqrt(sum(component * component for component in vector))
    vector = [component / norm * distance_nm for component in vector]
    bead_i = [rng.uniform(0, length) for length in box_nm]
    bead_j = [(a - b) % length for a, b, length in zip(bead_i, vector, box_nm)]
    fraction_i = [arith.position_fraction(a, length) for a, length in zip(bead_i, box_nm)]
    fraction_j = [arith.position_fraction(a, length) for a, length in zip(bead_j, box_nm)]
    return fraction_i, fraction_j


def reference_force(record, entry, box):
    # Evaluate the physics at the displacement the tile rounds to (resolution u)
    ds, _, _ = arith.geometry(record, box)
    vector = [d * U_NM for d in ds]
    r = math.sqrt(sum(component * component for component in vector))
    rc = 4096 * U_NM
    if record.restraint:
        k, r0 = arith.decode_restraint_entry(entry)
        g = k * (r0 * r0 - r * r)
        scale = abs(g) * r
    else:
        c12, c6, cc = arith.decode_pair_entry(entry)
        sigma = 1.0 if record.sign_i == record.sign_j else -1.0
        term12 = c12 * 12.0 * (r ** -14 - rc ** -14)
        term6 = c6 * 6.0 * (r ** -8 - rc ** -8)
        termc = cc * (r ** -3 - rc ** -3)
        g = term12 - term6 + sigma * termc
        scale = (abs(term12) + abs(term6) + abs(termc)) * r
    force = [arith.force_to_lsb(g * component) for component in vector]
    return r, force, arith.force_to_lsb(scale)


def within_tolerance(force, expected, scale):
    limit = TOLERANCE_LSB + TOLERANCE_RELATIVE * scale
    return all(abs(a - b) <= limit for a, b in zip(force, expected))


def check_physics(fault):
    failures = []
    rng = random.Random(11)
    box_nm = (12.0, 11.0, 14.5)
    box = arith.box_lengths(box_nm)
    entries = martini_entries()
    for trial in range(3000):
        entry = entries[trial % len(entries)]
        distance = rng.uniform(*ACCURATE_RANGE_NM)
        fraction_i, fraction_j = place_pair(rng, distance, box_nm)
        word = arith.pair_record(*fraction_i, 3, rng.randint(0, 1), *fraction_j, 7,
                                 rng.randint(0, 1), 5, 0)
        record = arith.decode_record(word)
        model_entry = entry
        if fault:
            model_entry = entry + (8 << 10)
        inside, force = arith.pair_force(record, model_entry, box)
        r, expected, scale = reference_force(record, entry, box)
        if r < 1.1 - 1e-9 and not inside:
            failures.append(f"r = {r:.4f} nm reported outside")
        if inside and not within_tolerance(force, expected, scale):
            failures.append(f"r = {r:.4f} nm: force {force} against {expected}")

        # Check the displacement rounding against the exact one
        for frac_i, frac_j, length, d in zip(fraction_i, fraction_j, box,
                                             arith.geometry(record, box)[0]):
            exact = arith.signed(frac_i - frac_j, 16) * length / 65536.0
            if abs(d - exact) > 0.5:
                failures.append(f"displacement {d} against {exact}")
    return failures


def check_wrap(fault):
    failures = []
    box_nm = (2.0, 9.0, 9.0)
    box = arith.box_lengths(box_nm)
    if fault:
        box = (box[0] * 2, box[1], box[2])
    entry = martini_entries()[0]
    half = box[0] / 2

    # Separate the beads by just under, exactly and just over half a box
    for dfrac, direction in ((0x7FFF, 1), (0x8000, -1), (0x8001, -1)):
        word = arith.pair_record(dfrac, 0, 0, 1, 0, 0, 0, 0, 1, 0, 3, 0)
        inside, force = arith.pair_force(word, entry, arith.box_lengths(box_nm))
        _, expected, scale = reference_force(arith.decode_record(word), entry, box)
        ds, _, _ = arith.geometry(arith.decode_record(word), box)
        if abs(ds[0] - direction * half) > 1:
            failures.append(f"dfrac {dfrac:#x}: displacement {ds[0]} against {direction * half}")
        if not inside or not within_tolerance(force, expected, scale):
            failures.append(f"dfrac {dfrac:#x}: inside {inside}, force {force} against {expected}")

    # Wrap a close pair across the box faces
    word = arith.pair_record(0x0C00, 0xFC00, 0x0400, 1, 0, 0xF400, 0x0200, 0xFC00, 1, 0, 3, 0)
    inside, force = arith.pair_force(word, entry, arith.box_lengths(box_nm))
    r, expected, scale = reference_force(arith.decode_record(word), entry, box)
    if not inside or not within_tolerance(force, expected, scale):
        failures.append(f"wrapped pair at {r:.3f} nm: inside {inside}, force {force} against {expected}")
    return failures


def check_restraint(fault):
    failures = []
    box_nm = (15.0, 15.0, 15.0)
    box = arith.box_lengths(box_nm)
    rng = random.Random(5)
    bond = arith.encode_restraint_entry(arith.harmonic_to_r2_constant(1250.0, 0.47), 0.47)
    angle = arith.encode_restraint_entry(arith.harmonic_to_r2_constant(25.0, 0.80), 0.80)
    for entry in (bond, angle):
        for distance in (0.2, 0.47, 0.8, 1.05, 1.2, 1.6, 2.5):
            fraction_i, fraction_j = place_pair(rng, distance, box_nm)
            flag = 0 if fault else 1
            word = arith.pair_record(*fraction_i, 50, 0, *fraction_j, 2, 0, 9, 1,
                                     restraint=flag)
            tile = arith.Tile(box)
            output = tile.process(word, entry)
            record = arith.decode_record(word)
            record.restraint = 1
            _, expected, scale = reference_force(record, entry, box)
            if output is None:
                failures.append(f"restraint at {distance} nm sent no record")
                continue
            force = [arith.signed(-value, 32) for value in output[1:4]]
            if not within_tolerance(force, expected, scale):
                failures.append(f"restraint at {distance} nm: {force} against {expected}")
            if output[4] != 1 or tile.sums[1][3] != 1:
                failures.append(f"restraint at {distance} nm: count {output[4]}")

    # Check that a pair at the same places beyond the cutoff adds nothing
    fraction_i, fraction_j = place_pair(rng, 1.2, box_nm)
    word = arith.pair_record(*fraction_i, 2, 0, *fraction_j, 2, 0, 9, 1)
    tile = arith.Tile(box)
    if tile.process(word, martini_entries()[0]) is not None or tile.sums[1][3] != 0:
        failures.append("pair beyond the cutoff contributed")
    return failures


def check_saturation(fault):
    failures = []

    # Saturate the tables below the h12 knee and at r = 0
    for basis in TABLES:
        if TABLES[basis][0][0] != H_MAX:
            failures.append(f"table {basis} segment 0 is not saturated")
    if arith.table_value("12", 10, 2000, 977) != H_MAX:
        failures.append("h12 at segment 10 is not saturated")

    # Keep a coincident pair inside with zero force
    entry = (4095 << 22) | (4095 << 10) | 1023
    box = (1 << 19, 1 << 19, 1 << 19)
    word = arith.pair_record(100, 200, 300, 1, 0, 100, 200, 300, 2, 1, 4, 0)
    inside, force = arith.pair_force(word, entry, box)
    if not inside or force != (0, 0, 0):
        failures.append(f"coincident pair: inside {inside}, force {force}")

    # Saturate g for a close pair with the largest C12
    word = arith.pair_record(100, 0, 0, 1, 0, 98, 0, 0, 2, 0, 4, 0)
    record = arith.decode_record(word)
    ds, r2, _ = arith.geometry(record, box)
    g = arith.scale(record, entry, r2)
    inside, force = arith.pair_force(word, entry, box)
    if g != (1 << 23) - 1 or force[0] != arith.rhe(g * ds[0], 12):
        failures.append(f"close pair: g {g}, force {force}")

    # Saturate one component, which must put the pair outside
    offset = 4096 * 65536 // (1 << 19) - (1 if fault else 0)
    word = arith.pair_record(offset, 0, 0, 1, 0, 0, 0, 0, 2, 0, 4, 0)
    ds, r2, inside = arith.geometry(arith.decode_record(word), box)
    if inside or ds[0] != 4095 or r2 != 4095 * 4095:
        failures.append(f"component saturation: ds {ds}, r2 {r2}, inside {inside}")

    # Clamp the force of a stretched stiff restraint
    restraint = (4095 << 22) | 1
    word = arith.pair_record(4000, 4000, 4000, 50, 0, 0, 0, 0, 3, 0, 4, 0, restraint=1)
    inside, force = arith.pair_force(word, restraint, box)
    limit = (1 << 21) - 1
    if not inside or force != (-limit, -limit, -limit):
        failures.append(f"restraint clamp: inside {inside}, force {force}")
    return failures


def check_rounding(fault):
    failures = []
    cases = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((-3, 2), -1),
             ((6, 2), 2), ((10, 2), 2), ((-6, 2), -2), ((-10, 2), -2), ((9, 2), 2)]
    for (value, shift), expected in cases:
        if fault:
            value += 1
        if arith.rhe(value, shift) != expected:
            failures.append(f"rhe({value}, {shift}) = {arith.rhe(value, shift)}, not {expected}")
    return failures


def check_address(fault):
    failures = []
    hash_function = (lambda a, b: (a >> 2) & 0xF) if fault else arith.BANK_HASH
    places = set()
    for code in range(4096):
        bank, address = arith.coeff_address(code, hash_function)
        places.add((bank, address))
        if arith.coeff_code_of(bank, address, hash_function) != code:
            failures.append(f"code {code:#05x} does not invert")
            break
    if len(places) != 4096:
        failures.append(f"{4096 - len(places)} codes share an entry")
    if arith.coeff_code(9, 4, 0) != arith.coeff_code(4, 9, 0):
        failures.append("pair order matters")
    if arith.coeff_code(50, 4, 1) == arith.coeff_code(4, 50, 1):
        failures.append("restraint was reordered")
    return failures


def check_engine(fault):
    failures = []
    rng = random.Random(3)
    box_nm = (3.0, 3.0, 3.0)
    box = arith.box_lengths(box_nm)
    entry = martini_entries()[2]
    memory = {arith.coeff_code(1, 1, 0): entry}
    expected = [[0, 0, 0, 0] for _ in range(arith.HOME_BEADS)]
    lanes = []
    for lane in range(8):
        words = []
        for bead in range(4):
            owner_i = lane * 4 + bead
            slot = bead % 2
            for _ in range(6):
                owner_j = rng.randrange(32, 1024)
                fraction_i, fraction_j = place_pair(rng, rng.uniform(0.4, 1.3), box_nm)
                word = arith.pair_record(*fraction_i, 1, 0, *fraction_j, 1, 1, owner_j, slot)
                words.append(word)

                # Sum the expected words pair by pair
                inside, force = arith.pair_force(word, entry, box)
                if inside:
                    for axis in range(3):
                        expected[owner_i][axis] += force[axis]
                        expected[owner_j][axis] -= force[axis]
                    expected[owner_i][3] += 1
                    expected[owner_j][3] += 1
            if not (fault and lane == 3 and bead == 1):
                words.append(arith.flush_record(owner_i, slot))
        words.append(arith.encode_record(slot=12, op=arith.OP_PAIR))
        words.append(arith.end_record())
        lanes.append(words)
    export, counters = arith.engine_step(lanes, memory, box)

    for index in range(arith.HOME_BEADS):
        want = tuple(value & arith.MASK32 for value in expected[index])
        if export[index] != want:
            failures.append(f"word {index}: {export[index]} against {want}")
    if counters["dropped"] != 8 or counters["pairs"] != 8 * 24:
        failures.append(f"counters {counters}")
    return failures


CHECKS = [
    ("rounding", check_rounding),
    ("coefficient address", check_address),
    ("physics within tolerance", check_physics),
    ("half-box wrap", check_wrap),
    ("restraints without cutoff", check_restraint),
    ("saturation and clamps", check_saturation),
    ("tile and engine sums", check_engine),
]


def main(arguments=()):
    inject_only = "--inject" in arguments
    errors = 0
    for name, check in CHECKS:
        if not inject_only:
            failures = check(False)
            status = "PASS" if not failures else "FAIL"
            print(f"{status} {name}", flush=True)
            for failure in failures[:5]:
                print(f"    {failure}")
            errors += bool(failures)

        # Feed the check a wrong input, which it must reject
        failures = check(True)
        if failures:
            print(f"PASS {name} rejects its wrong input: {failures[0]}", flush=True)
        else:
            print(f"FAIL {name} accepted its wrong input", flush=True)
            errors += 1
    print("self-test " + ("passed" if errors == 0 else f"failed ({errors})"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
