#!/usr/bin/env python3
# Lane record workloads

import math
import sys

import numpy as np

import pfe_arith as arith

HOME_BEADS = 1024
LANES = 8
CUTOFF_NM = 1.1
BUFFER_LIMIT_NM = 0.3
EPSILON_R = 15.0

# Bead types, numbered as in the Martini 2 type list
TYPES = {"P4": 1, "Na": 7, "C3": 11, "C1": 13, "Qd": 15, "Qa": 16, "Q0": 17, "BP4": 37}
CHARGES = {"Q0": 1.0, "Qa": -1.0, "Qd": 1.0}

# Interaction levels (epsilon in kJ/mol, sigma in nm)
LEVELS = {"O": (5.6, 0.47), "I": (5.0, 0.47), "II": (4.5, 0.47), "III": (4.0, 0.47),
          "IV": (3.5, 0.47), "V": (3.1, 0.47), "VI": (2.7, 0.47), "VII": (2.3, 0.47),
          "VIII": (2.0, 0.47), "IX": (2.0, 0.62)}
LEVEL_ORDER = list(LEVELS)

MATRIX = {
    ("Q0", "Q0"): "IV", ("Q0", "Qa"): "II", ("Q0", "Qd"): "IV", ("Q0", "P4"): "I",
    ("Q0", "BP4"): "I", ("Q0", "Na"): "II", ("Q0", "C1"): "IX", ("Q0", "C3"): "IX",
    ("Qa", "Qa"): "I", ("Qa", "Qd"): "O", ("Qa", "P4"): "O", ("Qa", "BP4"): "O",
    ("Qa", "Na"): "I", ("Qa", "C1"): "IX", ("Qa", "C3"): "IX",
    ("Qd", "Qd"): "I", ("Qd", "P4"): "O", ("Qd", "BP4"): "O", ("Qd", "Na"): "II",
    ("Qd", "C1"): "IX", ("Qd", "C3"): "IX",
    ("P4", "P4"): "I", ("P4", "BP4"): "I", ("P4", "Na"): "III", ("P4", "C1"): "VIII",
    ("P4", "C3"): "VII", ("BP4", "BP4"): "I", ("BP4", "Na"): "III", ("BP4", "C1"): "VIII",
    ("BP4", "C3"): "VII",
    ("Na", "Na"): "III", ("Na", "C1"): "VI", ("Na", "C3"): "V",
    ("C1", "C1"): "IV", ("C1", "C3"): "IV", ("C3", "C3"): "IV",
}

# Restraint classes (type_i, type_j): (kind, r0 in nm, harmonic constant in kJ mol^-1 nm^-2)
RESTRAINTS = {
    "head": (48, 0, 0.47, 1250.0),
    "glycerol": (48, 1, 0.37, 1250.0),
    "tail": (48, 2, 0.47, 1250.0),
    "angle_head": (49, 0, 0.73, 200.0),
    "angle_tail": (49, 1, 0.90, 150.0),
    "angle_bend": (49, 2, 0.80, 150.0),
}

# Lipid topology: name, type, bonds (to earlier bead), angles (1-3 partners)
LIPID_BEADS = ["NC3", "PO4", "GL1", "GL2", "C1A", "C2A", "C3A", "C4A", "C1B", "C2B", "C3B",
               "C4B"]
LIPID_BONDS = [(0, 1, "head"), (1, 2, "head"), (2, 3, "glycerol"), (2, 4, "tail"),
               (4, 5, "tail"), (5, 6, "tail"), (6, 7, "tail"), (3, 8, "tail"), (8, 9, "tail"),
               (9, 10, "tail"), (10, 11, "tail")]
LIPID_ANGLES = [(1, 3, "angle_head"), (2, 5, "angle_tail"), (4, 6, "angle_tail"),
                (5, 7, "angle_tail"), (3, 9, "angle_bend"), (8, 10, "angle_tail"),
                (9, 11, "angle_tail")]


def pair_entry(level, charge_i=0.0, charge_j=0.0):
    epsilon, sigma = LEVELS[level]
    coulomb = arith.COULOMB_F * abs(charge_i * charge_j) / EPSILON_R
    return arith.encode_pair_entry(4 * epsilon * sigma ** 12, 4 * epsilon * sigma ** 6,
                                   coulomb)


def restraint_entries():
    memory = {}
    for type_i, type_j, r0, kb in RESTRAINTS.values():
        code = arith.coeff_code(type_i, type_j, 1)
        memory[code] = arith.encode_restraint_entry(arith.harmonic_to_r2_constant(kb, r0), r0)
    return memory


def make_coeff_memory(type_levels=None, charges=None):
    """Return entries keyed by 12-bit code for a {(type, type): level} map."""
    if type_levels is None:
        type_levels = {}
        for (name_a, name_b), level in MATRIX.items():
            type_levels[(TYPES[name_a], TYPES[name_b])] = level
        charges = {TYPES[name]: charge for name, charge in CHARGES.items()}
    charges = charges or {}
    memory = {}
    for (type_a, type_b), level in type_levels.items():
        entry = pair_entry(level, charges.get(type_a, 0.0), charges.get(type_b, 0.0))
        memory[arith.coeff_code(type_a, type_b, 0)] = entry
    memory.update(restraint_entries())
    return memory


# Geometry

def minimum_image(vectors, box):
    return vectors - box * np.round(vectors / box)


def close_pairs(positions, box, bonded, radius):
    delta = minimum_image(positions[:, None, :] - positions[None, :, :], box)
    distance = np.sqrt((delta * delta).sum(axis=2))
    candidates = np.triu(distance < radius, 1) & ~bonded
    return np.nonzero(candidates)


def relax(positions, box, bonds, rng, steps=60, closest=0.43):
    count = len(positions)
    bonded = np.zeros((count, count), dtype=bool)
    for a, b, length in bonds:
        bonded[a, b] = bonded[b, a] = True
    lengths = np.array([length for _, _, length in bonds])
    first = np.array([a for a, _, _ in bonds])
    second = np.array([b for _, b, _ in bonds])
    for step in range(steps):
        # Refresh the close pairs every few steps
        if step % 10 == 0:
            near_a, near_b = close_pairs(positions, box, bonded, closest + 0.3)

        # Push apart unbonded beads closer than the closest approach
        vector = minimum_image(positions[near_a] - positions[near_b], box)
        norm = np.sqrt((vector * vector).sum(axis=1))
        overlap = np.maximum(closest - norm, 0.0) / np.maximum(norm, 1e-6)
        push = (0.5 * overlap)[:, None] * vector
        np.add.at(positions, near_a, push)
        np.add.at(positions, near_b, -push)

        # Pull bonds to their lengths
        vector = minimum_image(positions[first] - positions[second], box)
        norm = np.sqrt((vector * vector).sum(axis=1))
        correction = (0.5 * (lengths - norm) / np.maximum(norm, 1e-6))[:, None] * vector
        np.add.at(positions, first, correction)
        np.add.at(positions, second, -correction)
        positions = positions + rng.normal(0.0, 0.002, positions.shape)
        positions = np.mod(positions, box)
    return positions


class System:
    def __init__(self, positions, box_nm, types, charges, restraints, excluded):
        self.positions = positions
        self.box_nm = box_nm
        self.types = types
        self.charges = charges
        self.restraints = restraints
        self.excluded = excluded


def membrane_system(seed):
    rng = np.random.default_rng(seed)
    per_side = (4, 5)
    area_per_lipid = 0.64
    side = math.sqrt(per_side[0] * per_side[1] * area_per_lipid)
    lipids = 2 * per_side[0] * per_side[1]
    solvent = HOME_BEADS - lipids * len(LIPID_BEADS)
    water_depth = solvent / 8.4 / (side * side)
    height = 4.2 + water_depth
    box_nm = np.array([side, side, height])
    middle = height / 2

    names = []
    positions = []
    bonds = []
    restraints = []

    # Place lipids on a lattice in both leaflets
    for leaflet in (1, -1):
        for row in range(per_side[0]):
            for column in range(per_side[1]):
                base = len(names)
                x = (row + 0.5 + rng.uniform(-0.15, 0.15)) * side / per_side[0]
                y = (column + 0.5 + rng.uniform(-0.15, 0.15)) * side / per_side[1]
                unsaturated = rng.random() < 0.35
                heights = [2.05, 1.65, 1.3, 1.25, 0.9, 0.5, 0.12, -0.25, 0.85, 0.45, 0.08,
                           -0.3]
                for index, name in enumerate(LIPID_BEADS):
                    offset = 0.45 if index in (3, 8, 9, 10, 11) else 0.0
                    position = [x + offset + rng.normal(0, 0.05), y + rng.normal(0, 0.05),
                                middle + leaflet * heights[index] + rng.normal(0, 0.05)]
                    positions.append(position)
                    if name in ("NC3",):
                        names.append("Q0")
                    elif name == "PO4":
                        names.append("Qa")
                    elif name in ("GL1", "GL2"):
                        names.append("Na")
                    elif unsaturated and name in ("C2A", "C2B"):
                        names.append("C3")
                    else:
                        names.append("C1")
                for a, b, kind in LIPID_BONDS:
                    bonds.append((base + a, base + b, RESTRAINTS[kind][2]))
                    restraints.append((base + a, base + b, kind))
                for a, b, kind in LIPID_ANGLES:
                    restraints.append((base + a, base + b, kind))

    # Fill the water slab, with a few ions and antifreeze beads
    solvent_positions = []
    while len(solvent_positions) < solvent:
        z = middle + 2.35 + rng.uniform(0, water_depth - 0.3)
        solvent_positions.append([rng.uniform(0, side), rng.uniform(0, side), z % height])
    solvent_positions = np.array(solvent_positions)
    solvent_positions = solvent_positions[np.lexsort((solvent_positions[:, 0],
                                                      np.floor(solvent_positions[:, 1] / 0.9),
                                                      np.floor(solvent_positions[:, 2] / 0.9)))]
    for index in range(solvent):
        if index % 61 == 7:
            names.append("Qd")
        elif index % 61 == 37:
            names.append("Qa")
        elif index % 10 == 3:
            names.append("BP4")
        else:
            names.append("P4")
    positions = np.vstack([np.array(positions), solvent_positions])
    positions = np.mod(positions, box_nm)
    positions = relax(positions, box_nm, bonds, rng)

    types = [TYPES[name] for name in names]
    charges = [CHARGES.get(name, 0.0) for name in names]
    excluded = {(min(a, b), max(a, b)) for a, b, _ in bonds}
    return System(positions, box_nm, types, charges, restraints, excluded)


# Neighbour list and lane records

def neighbour_pairs(system, beyond_fraction=1.0 / 3.0):
    delta = minimum_image(system.positions[:, None, :] - system.positions[None, :, :],
                          system.box_nm)
    distance = np.sqrt((delta * delta).sum(axis=2))
    upper = np.triu(np.ones_like(distance, dtype=bool), 1)
    candidates = upper & (distance < CUTOFF_NM + BUFFER_LIMIT_NM)
    for a, b in system.excluded:
        candidates[a, b] = False
    first, second = np.nonzero(candidates)
    values = distance[first, second]

    # Choose the list radius that leaves the wanted share beyond the cutoff
    inside = int((values < CUTOFF_NM).sum())
    wanted = int(round(inside / (1.0 - beyond_fraction)))
    order = np.sort(values)
    radius = float(order[min(wanted, len(order)) - 1]) + 1e-9
    keep = values <= radius
    return first[keep], second[keep], radius


def lane_records(system, slots=arith.DEFAULT_SLOTS, beyond_fraction=1.0 / 3.0, owners=None):
    count = len(system.types)
    owners = list(range(count)) if owners is None else owners
    first, second, radius = neighbour_pairs(system, beyond_fraction)
    fractions = [[arith.position_fraction(float(system.positions[bead][axis]),
                                          float(system.box_nm[axis])) for axis in range(3)]
                 for bead in range(count)]
    signs = [1 if charge < 0 else 0 for charge in system.charges]

    # List each pair with its lower-index bead
    lists = [[] for _ in range(count)]
    for a, b in zip(first.tolist(), second.tolist()):
        lists[a].append(b)
    restraint_lists = [[] for _ in range(count)]
    for a, b, kind in system.restraints:
        restraint_lists[a].append((b, kind))

    # Stream each bead's restraints and pairs through a slot, then flush it
    by_owner = sorted(range(count), key=lambda bead: owners[bead])
    streams = []
    for ordinal, bead in enumerate(by_owner):
        slot = ordinal % slots
        words = []
        for partner, kind in restraint_lists[bead]:
            class_i, class_j = RESTRAINTS[kind][0], RESTRAINTS[kind][1]
            words.append(arith.pair_record(*fractions[bead], class_i, 0, *fractions[partner],
                                           class_j, 0, owners[partner], slot, restraint=1))
        for partner in sorted(lists[bead], key=lambda other: owners[other]):
            words.append(arith.pair_record(*fractions[bead], system.types[bead], signs[bead],
                                           *fractions[partner], system.types[partner],
                                           signs[partner], owners[partner], slot))
        words.append(arith.flush_record(owners[bead], slot))
        streams.append(words)

    # Split the bead sequence into eight lanes of about equal length
    total = sum(len(words) for words in streams)
    lanes = [[] for _ in range(LANES)]
    done = 0
    lane = 0
    for ordinal, words in enumerate(streams):
        remaining_beads = count - ordinal
        if lane < LANES - 1 and done >= total * (lane + 1) / LANES and \
                remaining_beads >= LANES - 1 - lane:
            lane += 1
        lanes[lane].extend(words)
        done += len(words)
    for words in lanes:
        words.append(arith.end_record())
    return lanes, radius


def box_of(system):
    return arith.box_lengths([float(length) for length in system.box_nm])


def membrane_step(seed, slots=arith.DEFAULT_SLOTS, beyond_fraction=1.0 / 3.0):
    system = membrane_system(seed)
    lanes, _ = lane_records(system, slots, beyond_fraction)
    return lanes, make_coeff_memory(), box_of(system)


def random_types_step(seed, slots=arith.DEFAULT_SLOTS, beyond_fraction=1.0 / 3.0):
    system = membrane_system(seed)
    rng = np.random.default_rng(seed + 1000)
    system.types = [int(value) for value in rng.integers(0, 48, len(system.types))]
    charged = {int(value): (1.0 if value % 2 else -1.0)
               for value in rng.choice(48, 8, replace=False)}
    system.charges = [charged.get(bead_type, 0.0) for bead_type in system.types]
    levels = {}
    for type_a in range(48):
        for type_b in range(type_a, 48):
            levels[(type_a, type_b)] = LEVEL_ORDER[int(rng.integers(0, len(LEVEL_ORDER)))]
    lanes, _ = lane_records(system, slots, beyond_fraction)
    return lanes, make_coeff_memory(levels, charged), box_of(system)


def random_owners_step(seed, slots=arith.DEFAULT_SLOTS, beyond_fraction=1.0 / 3.0):
    system = membrane_system(seed)
    rng = np.random.default_rng(seed + 2000)
    owners = [int(value) for value in rng.permutation(len(system.types))]
    lanes, _ = lane_records(system, slots, beyond_fraction, owners)
    return lanes, make_coeff_memory(), box_of(system)


WORKLOADS = {"membrane": membrane_step, "random types": random_types_step,
             "random owners": random_owners_step}


def describe(lanes, memory, box):
    counts = {"pair": 0, "restraint": 0, "flush": 0, "end": 0, "inside": 0}
    table = arith.normalize_memory(memory)
    closest = math.inf
    types = set()
    for words in lanes:
        for word in words:
            record = arith.decode_record(word)
            if record.op == arith.OP_FLUSH:
                counts["flush"] += 1
                continue
            if record.op == arith.OP_END:
                counts["end"] += 1
                continue
            if record.restraint:
                counts["restraint"] += 1
                continue
            counts["pair"] += 1
            types.update((record.type_i, record.type_j))
            ds, r2, inside = arith.geometry(record, box)
            counts["inside"] += inside
            closest = min(closest, math.sqrt(r2) * arith.U_NM)
            if arith.record_address(record) not in table:
                raise ValueError(f"no entry for types {record.type_i}, {record.type_j}")
    counts["closest_nm"] = closest
    counts["types"] = len(types)
    counts["lane_lengths"] = [len(words) for words in lanes]
    return counts


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    for name, generator in WORKLOADS.items():
        lanes, memory, box = generator(seed)
        counts = describe(lanes, memory, box)
        pairs = counts["pair"]
        print(f"{name}: box {[round(length * arith.U_NM, 3) for length in box]} nm, "
              f"{pairs} pairs ({pairs / HOME_BEADS:.1f} per bead, "
              f"{1 - counts['inside'] / pairs:.3f} beyond the cutoff), "
              f"{counts['restraint']} restraints, {counts['flush']} flushes, "
              f"{counts['types']} types, closest pair {counts['closest_nm']:.3f} nm, "
              f"lanes {counts['lane_lengths']}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
