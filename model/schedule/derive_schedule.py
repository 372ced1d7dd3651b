#!/usr/bin/env python3
"""Modulo schedule of the tile's primitive engine.

solve   searches the reservation table for one LANES value with CP-SAT (Python package ortools) and writes
        model/schedule/schedule_lanes<N>.txt
emit    reads the three schedule files, checks them by a cycle simulation of the operand store, writes the
        package rtl/prim_schedule_pkg.sv and prints the tables of the schedule section
"""

import argparse
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCHEDULE_DIR = ROOT / "model" / "schedule"
PACKAGE = ROOT / "rtl" / "prim_schedule_pkg.sv"

INTERVALS = {1: 24, 2: 12, 3: 9}
ADDERS = {1: 2, 2: 3, 3: 4}
UNIT_TYPES = ("mul", "add", "div")

# The ray register holds a pair's ray until cycle 2 in column 0, the tightest column, so later reads take copies.
RAY_HELD_UNTIL = 2
RAY_FIELDS = ("org_x", "org_y", "org_z", "dir_x", "dir_y", "dir_z", "t_min", "t_max", "a")
BEAT_FIELDS = ("center_x", "center_y", "center_z", "radius", "normal_x", "normal_y", "normal_z")


def latencies():
    text = (ROOT / "rtl" / "isect_pkg.sv").read_text()
    found = {}
    for name in ("MUL_LATENCY", "ADD_LATENCY", "DIVSQRT_LATENCY"):
        match = re.search(rf"localparam int {name} = (\d+);", text)
        if not match:
            sys.exit(f"error: {name} not found in rtl/isect_pkg.sv")
        found[name] = int(match.group(1))
    return {"mul": found["MUL_LATENCY"], "add": found["ADD_LATENCY"], "div": found["DIVSQRT_LATENCY"]}


# OPERATIONS
# Each operation: name, unit type, operands, control. An operand is a ray field (ray.NAME), a field of the
# primitive's beat (beat.NAME) or an earlier result, with neg: for a sign flip. Control is sub for the adders
# (1, or signa: the sign of operand a) and sqrt for the divider.
def operations():
    axes = "xyz"
    common = [(f"f{c}", "add", (f"ray.org_{c}", f"beat.center_{c}"), 1) for c in axes]

    sphere = [(f"m{c}", "mul", (f"f{c}", f"ray.dir_{c}"), 0) for c in axes]
    sphere += [("p1", "add", ("mx", "my"), 0), ("p", "add", ("p1", "mz"), 0)]
    sphere += [("s", "div", ("neg:p", "ray.a"), 0)]
    sphere += [(f"sd{c}", "mul", ("s", f"ray.dir_{c}"), 0) for c in axes]
    sphere += [(f"l{c}", "add", (f"f{c}", f"sd{c}"), 0) for c in axes]
    sphere += [(f"ll{c}", "mul", (f"l{c}", f"l{c}"), 0) for c in axes]
    sphere += [("ll1", "add", ("llx", "lly"), 0), ("ll", "add", ("ll1", "llz"), 0)]
    sphere += [("rr", "mul", ("beat.radius", "beat.radius"), 0)]
    sphere += [("delta", "add", ("rr", "ll"), 1)]
    sphere += [("ad", "mul", ("ray.a", "delta"), 0)]
    sphere += [("sq", "div", ("ad",), 1)]
    sphere += [("q", "add", ("neg:p", "sq"), "signa")]
    sphere += [("bs", "mul", ("neg:p", "s"), 0)]
    sphere += [("cnear", "add", ("bs", "delta"), 1)]
    sphere += [("t1", "div", ("cnear", "q"), 0), ("t2", "div", ("q", "ray.a"), 0)]

    disk = [(f"gn{c}", "mul", (f"neg:f{c}", f"beat.normal_{c}"), 0) for c in axes]
    disk += [("num1", "add", ("gnx", "gny"), 0), ("num", "add", ("num1", "gnz"), 0)]
    disk += [(f"dn{c}", "mul", (f"ray.dir_{c}", f"beat.normal_{c}"), 0) for c in axes]
    disk += [("den1", "add", ("dnx", "dny"), 0), ("den", "add", ("den1", "dnz"), 0)]
    disk += [("t", "div", ("num", "den"), 0)]
    disk += [(f"td{c}", "mul", ("t", f"ray.dir_{c}"), 0) for c in axes]
    disk += [(f"pt{c}", "add", (f"f{c}", f"td{c}"), 0) for c in axes]
    disk += [(f"pp{c}", "mul", (f"pt{c}", f"pt{c}"), 0) for c in axes]
    disk += [("pp1", "add", ("ppx", "ppy"), 0), ("pp", "add", ("pp1", "ppz"), 0)]
    disk += [("dist", "div", ("pp",), 1)]
    return {"c": common, "s": sphere, "d": disk}


# Values read where a primitive's result is decided, at its finish cycle
FINISH_READS = {
    "s": ("t1", "t2", "ray.t_min", "ray.t_max"),
    "d": ("t", "dist", "beat.radius", "ray.t_min", "ray.t_max"),
}


class Problem:
    def __init__(self, lanes):
        self.lanes = lanes
        self.interval = INTERVALS[lanes]
        self.units = {"mul": lanes, "add": ADDERS[lanes], "div": 1}
        self.latency = latencies()
        self.ops = {}
        for kind, listing in operations().items():
            for name, unit, args, control in listing:
                for prim in (0, 1):
                    self.ops[(prim, kind, name)] = {"unit": unit, "args": args, "control": control}

    def producer(self, prim, kind, value):
        value = value.removeprefix("neg:")
        if value.startswith("ray.") or value.startswith("beat."):
            return None
        if (prim, kind, value) in self.ops:
            return (prim, kind, value)
        return (prim, "c", value)

    def predecessors(self, key):
        out = []
        for arg in self.ops[key]["args"]:
            source = self.producer(key[0], key[1], arg)
            if source:
                out.append(source)
        return out

    def kinds_of(self, key):
        return ("s", "d") if key[1] == "c" else (key[1],)

    def readers(self, key):
        """Operations and finishes that read the result of key."""
        out = []
        for other, op in self.ops.items():
            if other[0] != key[0]:
                continue
            for arg in op["args"]:
                if self.producer(other[0], other[1], arg) == key:
                    out.append(("op", other))
        for kind in self.kinds_of(key):
            if key[2] in FINISH_READS[kind]:
                out.append(("finish", (key[0], kind)))
        return out


# SEARCH
def earliest(problem):
    memo = {}

    def visit(key):
        if key not in memo:
            start = key[0]
            for pred in problem.predecessors(key):
                start = max(start, visit(pred) + problem.latency[problem.ops[pred]["unit"]])
            memo[key] = start
        return memo[key]

    for key in problem.ops:
        visit(key)
    return memo


def tails(problem):
    """Cycles from the start of an operation to the finish cycle that depends on it."""
    memo = {}

    def visit(key):
        if key not in memo:
            own = problem.latency[problem.ops[key]["unit"]]
            best = 0
            for reader, target in problem.readers(key):
                best = max(best, own if reader == "finish" else own + visit(target))
            memo[key] = best
        return memo[key]

    for key in problem.ops:
        visit(key)
    return memo


def solve(problem, finish_bound, seconds):
    from ortools.sat.python import cp_model

    interval = problem.interval
    first = earliest(problem)
    tail = tails(problem)

    def build(fixed_finish):
        model = cp_model.CpModel()
        time = {}
        slot = {}
        for key, op in problem.ops.items():
            low, high = first[key], finish_bound - tail[key]
            if high < low:
                return None
            count = problem.units[op["unit"]]
            time[key] = model.NewIntVar(low, high, "")
            epoch = model.NewIntVar(low // interval, high // interval, "")
            phase = model.NewIntVar(0, interval - 1, "")
            unit = model.NewIntVar(0, count - 1, "")
            model.Add(time[key] == epoch * interval + phase)
            slot[key] = model.NewIntVar(0, count * interval - 1, "")
            model.Add(slot[key] == unit * interval + phase)

        for key in problem.ops:
            for pred in problem.predecessors(key):
                model.Add(time[key] >= time[pred] + problem.latency[problem.ops[pred]["unit"]])

        # Slots of the two primitives never meet, whatever their kinds. Operations of both kinds of one primitive
        # share a slot only at one and the same cycle.
        for unit in UNIT_TYPES:
            for kind_a in ("s", "d"):
                for kind_b in ("s", "d"):
                    keys = [k for k in problem.ops if problem.ops[k]["unit"] == unit and
                            ((k[0] == 0 and k[1] in ("c", kind_a)) or (k[0] == 1 and k[1] in ("c", kind_b)))]
                    model.AddAllDifferent([slot[k] for k in keys])
            for prim in (0, 1):
                spheres = [k for k in problem.ops if problem.ops[k]["unit"] == unit and k[:2] == (prim, "s")]
                disks = [k for k in problem.ops if problem.ops[k]["unit"] == unit and k[:2] == (prim, "d")]
                for a in spheres:
                    for b in disks:
                        same = model.NewBoolVar("")
                        model.Add(slot[a] == slot[b]).OnlyEnforceIf(same)
                        model.Add(slot[a] != slot[b]).OnlyEnforceIf(same.Not())
                        model.Add(time[a] == time[b]).OnlyEnforceIf(same)

        finish = {}
        for prim in (0, 1):
            finish[prim] = model.NewIntVar(0, finish_bound, "")
            for key in problem.ops:
                if key[0] != prim:
                    continue
                for reader, target in problem.readers(key):
                    if reader == "finish":
                        model.Add(finish[prim] >= time[key] + problem.latency[problem.ops[key]["unit"]])
        last = model.NewIntVar(0, finish_bound, "")
        model.AddMaxEquality(last, list(finish.values()))
        if fixed_finish is not None:
            model.Add(last == fixed_finish)
        return model, time, slot, finish, last

    def run(model, objective):
        model.Minimize(objective)
        solver = cp_model.CpSolver()
        solver.parameters.num_workers = 4
        solver.parameters.interleave_search = True
        solver.parameters.random_seed = 1
        solver.parameters.max_deterministic_time = seconds
        status = solver.Solve(model)
        if status not in (cp_model.OPTIMAL, cp_model.FEASIBLE):
            return None, solver.StatusName(status)
        return solver, solver.StatusName(status)

    built = build(None)
    if built is None:
        return None
    model, time, slot, finish, last = built
    solver, status = run(model, last)
    if solver is None:
        print(f"finish search: {status}")
        return None
    best = solver.Value(last)
    print(f"finish search: {status}, last finish {best}, bound {solver.BestObjectiveBound():.0f}", flush=True)
    first_result = {"ops": {}, "finish": {}}
    for key in problem.ops:
        value = solver.Value(slot[key])
        first_result["ops"][key] = (value // interval, solver.Value(time[key]))
    for prim in (0, 1):
        first_result["finish"][prim] = solver.Value(finish[prim])

    # Second pass at that finish: fewest stored bits
    model, time, slot, finish, last = build(best)
    for key, (unit, cycle) in first_result["ops"].items():
        model.AddHint(time[key], cycle)
        model.AddHint(slot[key], unit * interval + cycle % interval)
    cost = []
    own = model.NewIntVar(0, finish_bound + 1, "")
    model.AddMaxEquality(own, [finish[0] + 1, finish[1] + 1])
    ray_reads = {field: [] for field in RAY_FIELDS}
    beat_reads = {(prim, field): [] for prim in (0, 1) for field in BEAT_FIELDS}
    for key, op in problem.ops.items():
        for arg in op["args"]:
            arg = arg.removeprefix("neg:")
            if arg.startswith("ray."):
                ray_reads[arg[4:]].append(time[key])
            elif arg.startswith("beat."):
                beat_reads[(key[0], arg[5:])].append(time[key])
    for kind, reads in FINISH_READS.items():
        for arg in reads:
            for prim in (0, 1):
                if arg.startswith("ray."):
                    ray_reads[arg[4:]].append(finish[prim])
                elif arg.startswith("beat."):
                    beat_reads[(prim, arg[5:])].append(finish[prim])
    horizon = finish_bound // interval + 2
    for field, reads in ray_reads.items():
        copies = model.NewIntVar(0, horizon, "")
        for read in reads:
            model.Add(interval * copies >= read - RAY_HELD_UNTIL)
        cost.append(32 * copies)
    for (prim, field), reads in beat_reads.items():
        copies = model.NewIntVar(0, horizon, "")
        for read in reads:
            model.Add(interval * copies >= read - prim)
        cost.append(32 * copies)
    for key, op in problem.ops.items():
        ready = time[key] + problem.latency[op["unit"]]
        copies = model.NewIntVar(0, horizon, "")
        for reader, target in problem.readers(key):
            read = time[target] if reader == "op" else finish[target[0]]
            model.Add(interval * copies >= read - ready)
        cost.append(32 * copies)
    for prim in (0, 1):
        copies = model.NewIntVar(1, horizon, "")
        model.Add(interval * copies >= own - finish[prim])
        cost.append(38 * copies)
    solver, status = run(model, sum(cost))
    if solver is None:
        print(f"storage search: {status}, the first schedule stands")
        return first_result
    print(f"storage search: {status}, {solver.ObjectiveValue():.0f} bits, bound {solver.BestObjectiveBound():.0f}")

    result = {"ops": {}, "finish": {}}
    for key in problem.ops:
        value = solver.Value(slot[key])
        result["ops"][key] = (value // interval, solver.Value(time[key]))
    for prim in (0, 1):
        result["finish"][prim] = solver.Value(finish[prim])
    return result


def write_schedule(problem, result):
    path = SCHEDULE_DIR / f"schedule_lanes{problem.lanes}.txt"
    lines = [f"# written by model/schedule/derive_schedule.py solve --lanes {problem.lanes}",
             f"# latencies mul {problem.latency['mul']} add {problem.latency['add']} div {problem.latency['div']}"]
    for key in sorted(result["ops"], key=lambda k: (result["ops"][k][1], k)):
        unit, cycle = result["ops"][key]
        prim, kind, name = key
        lines.append(f"op {'ab'[prim]} {kind} {name} {problem.ops[key]['unit']} {unit} {cycle}")
    for prim in (0, 1):
        lines.append(f"finish {'ab'[prim]} {result['finish'][prim]}")
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {path.relative_to(ROOT)}")


def read_schedule(problem):
    path = SCHEDULE_DIR / f"schedule_lanes{problem.lanes}.txt"
    result = {"ops": {}, "finish": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#":
            if len(words) > 2 and words[1] == "latencies":
                stored = {"mul": int(words[3]), "add": int(words[5]), "div": int(words[7])}
                if stored != problem.latency:
                    sys.exit(f"error: {path.name} was solved for latencies {stored}, the package has "
                             f"{problem.latency}")
            continue
        if words[0] == "op":
            prim = "ab".index(words[1])
            key = (prim, words[2], words[3])
            if key not in problem.ops or problem.ops[key]["unit"] != words[4]:
                sys.exit(f"error: {path.name}: unknown operation: {line}")
            result["ops"][key] = (int(words[5]), int(words[6]))
        elif words[0] == "finish":
            result["finish"]["ab".index(words[1])] = int(words[2])
        else:
            sys.exit(f"error: {path.name}: cannot read: {line}")
    if set(result["ops"]) != set(problem.ops) or set(result["finish"]) != {0, 1}:
        sys.exit(f"error: {path.name} does not cover every operation")
    return result


# OPERAND STORE AND MULTIPLEXERS
CLASS_ANY = 0
CLASS_SPHERE = 1     # every kind but disk takes the sphere's operands
CLASS_DISK = 2
KIND_CLASS = {"c": CLASS_ANY, "s": CLASS_SPHERE, "d": CLASS_DISK}
CONTROL_CONSTANT = 0
CONTROL_SIGN_A = 1


class Layout:
    """Registers, sources and select terms of one schedule, as prim_engine builds them."""

    def __init__(self, problem, result):
        self.problem = problem
        self.result = result
        self.interval = interval = problem.interval
        self.finish = dict(result["finish"])
        self.own = max(self.finish.values()) + 1
        self.tile_latency = self.own + 2
        self.records = self.own // interval + 1
        self.restart_gap = self.own + 1
        self.units = []
        for unit in UNIT_TYPES:
            for index in range(problem.units[unit]):
                self.units.append((unit, index))
        self.ports = len(self.units) * 2
        self.sub_port = {index: self.ports + index for index in range(problem.units["add"])}
        self.sqrt_port = self.ports + problem.units["add"]

        # Primary sources: ray register, beat register, unit outputs
        self.sources = [("ray", field) for field in RAY_FIELDS]
        self.sources += [("beat", field) for field in BEAT_FIELDS]
        self.sources += [("y", unit, index) for unit, index in self.units]
        self.primaries = len(self.sources)

        self.copies = {}   # register chain -> copies
        self.reads = []    # (reader, operand position, source, neg)
        for key, op in problem.ops.items():
            _, cycle = result["ops"][key]
            for position, arg in enumerate(op["args"]):
                self.reads.append((("op", key), position, self.locate(key[0], key[1], arg, cycle),
                                   arg.startswith("neg:")))
        for prim in (0, 1):
            for kind, reads in FINISH_READS.items():
                for arg in reads:
                    self.reads.append((("finish", prim, kind), arg, self.locate(prim, kind, arg, self.finish[prim]),
                                       False))
        self.delta = {}
        for prim in (0, 1):
            key = (prim, "s", "delta")
            unit, cycle = result["ops"][key]
            ready = cycle + problem.latency["add"]
            if self.finish[prim] <= ready:
                sys.exit("error: a finish before its delta is ready")
            self.delta[prim] = (unit, ready, (self.finish[prim] - ready - 1) // interval + 1)
        self.result_copies = {prim: (self.own - self.finish[prim] - 1) // interval + 1 for prim in (0, 1)}

        # Store registers in chains: copy 0 takes the chain's input, copy j the copy before it
        self.stores = []
        self.store_index = {}
        for chain in sorted(self.copies, key=self.chain_order):
            for copy in range(self.copies[chain]):
                self.store_index[(chain, copy)] = len(self.stores)
                self.stores.append((chain, copy))
        self.sources += [("store",) + entry for entry in self.stores]

        self.build_inputs()

    @staticmethod
    def chain_order(chain):
        order = {"ray": 0, "capture": 1, "chain": 2}
        return (order[chain[0]],) + tuple(str(part) for part in chain[1:])

    def locate(self, prim, kind, arg, cycle):
        """Source that holds arg of primitive prim in cycle."""
        interval = self.interval
        value = arg.removeprefix("neg:")
        if value.startswith("ray."):
            field = value[4:]
            if cycle <= RAY_HELD_UNTIL:
                return ("ray", field)
            chain = ("ray", field)
            copy = (cycle - RAY_HELD_UNTIL - 1) // interval
        elif value.startswith("beat."):
            field = value[5:]
            if cycle == prim:
                return ("beat", field)
            if cycle < prim:
                sys.exit("error: a beat field read before it arrives")
            chain = ("capture", prim, field)
            copy = (cycle - prim - 1) // interval
        else:
            key = self.problem.producer(prim, kind, value)
            unit_type = self.problem.ops[key]["unit"]
            unit, start = self.result["ops"][key]
            ready = start + self.problem.latency[unit_type]
            if cycle < ready:
                sys.exit(f"error: {key} read in cycle {cycle} before it is ready in {ready}")
            if cycle == ready:
                return ("y", unit_type, unit)
            chain = ("chain", prim, unit_type, unit, start)
            copy = (cycle - ready - 1) // interval
        self.copies[chain] = max(self.copies.get(chain, 0), copy + 1)
        return ("store", chain, copy)

    def chain_phase(self, chain):
        if chain[0] == "ray":
            return RAY_HELD_UNTIL % self.interval
        if chain[0] == "capture":
            return chain[1] % self.interval
        _, prim, unit_type, unit, start = chain
        return (start + self.problem.latency[unit_type]) % self.interval

    def chain_input(self, chain):
        if chain[0] == "ray":
            return ("ray", chain[1])
        if chain[0] == "capture":
            return ("beat", chain[2])
        return ("y", chain[2], chain[3])

    def store_source(self, index):
        chain, copy = self.stores[index]
        if copy == 0:
            return self.source_index(self.chain_input(chain))
        return self.source_index(("store", chain, copy - 1))

    def source_index(self, source):
        if source[0] == "store":
            return self.primaries + self.store_index[(source[1], source[2])]
        return self.sources.index(source)

    def port_of(self, unit_type, unit, side):
        return self.units.index((unit_type, unit)) * 2 + side

    def build_inputs(self):
        problem = self.problem
        entries = {}   # unit -> list of [key, operand a, operand b, swappable]
        for reader, position, source, neg in self.reads:
            if reader[0] != "op":
                continue
            key = reader[1]
            entry = entries.setdefault(key, [None, None])
            entry[position] = (source, neg)
        by_unit = {}
        for key, operands in entries.items():
            op = problem.ops[key]
            if len(op["args"]) == 1:
                operands[1] = (("zero",), False)
            swappable = op["unit"] == "mul" or (op["unit"] == "add" and op["control"] == 0)
            unit, _ = self.result["ops"][key]
            by_unit.setdefault((op["unit"], unit), []).append([key, operands[0], operands[1], swappable])

        # Commutative operands go to the port that already carries them, to keep the multiplexers narrow
        for unit, listing in by_unit.items():
            improved = True
            while improved:
                improved = False
                for entry in listing:
                    if not entry[3] or entry[1] == entry[2]:
                        continue
                    before = self.width(listing)
                    entry[1], entry[2] = entry[2], entry[1]
                    if self.width(listing) < before:
                        improved = True
                    else:
                        entry[1], entry[2] = entry[2], entry[1]

        inputs = {}   # (port, source, neg) -> list of activities
        for (unit_type, unit), listing in sorted(by_unit.items()):
            for key, operand_a, operand_b, _ in listing:
                _, cycle = self.result["ops"][key]
                activity = (cycle, key[0], KIND_CLASS[key[1]])
                for side, (source, neg) in enumerate((operand_a, operand_b)):
                    if source == ("zero",):
                        continue
                    port = self.port_of(unit_type, unit, side)
                    inputs.setdefault((port, self.source_index(source), int(neg)), []).append(activity)
                control = problem.ops[key]["control"]
                if unit_type == "add" and control:
                    mode = CONTROL_SIGN_A if control == "signa" else CONTROL_CONSTANT
                    inputs.setdefault((self.sub_port[unit], mode, 0), []).append(activity)
                if unit_type == "div" and control:
                    inputs.setdefault((self.sqrt_port, CONTROL_CONSTANT, 0), []).append(activity)
        self.entries = by_unit
        self.inputs = sorted(inputs)
        self.activities = sorted({activity for listing in inputs.values() for activity in listing})
        self.terms = []
        for number, key in enumerate(self.inputs):
            for activity in sorted(set(inputs[key])):
                self.terms.append((number, self.activities.index(activity)))

    @staticmethod
    def width(listing):
        return len({entry[1] for entry in listing}) + len({entry[2] for entry in listing})

    def stored_bits(self):
        bits = 32 * len(self.stores)
        bits += sum(copies for _, _, copies in self.delta.values())
        bits += 38 * sum(self.result_copies.values())
        return bits


# CHECK
JUNK = ("junk",)


def simulate(layout, pairs, column):
    """Runs the pairs (start cycle, kind of a, kind of b) through the store; returns the faults it finds."""
    problem = layout.problem
    interval = layout.interval
    faults = []
    starts = {start: number for number, (start, _, _) in enumerate(pairs)}
    kinds = {number: (kind_a, kind_b) for number, (_, kind_a, kind_b) in enumerate(pairs)}
    end = pairs[-1][0] + layout.tile_latency + 2
    ray_load = 2 * column - 7          # cycle of the ray beat in the beat register, from the pair's start

    phase = interval - 1
    records = [None] * layout.records
    stores = [JUNK] * len(layout.stores)
    flags = {prim: [JUNK] * layout.delta[prim][2] for prim in (0, 1)}
    results = {prim: [JUNK] * layout.result_copies[prim] for prim in (0, 1)}
    ray = JUNK
    pipes = {}
    by_port = {}
    for number, (port, source, neg) in enumerate(layout.inputs):
        by_port.setdefault(port, []).append(number)
    terms_of = {}
    for number, activity in layout.terms:
        terms_of.setdefault(number, []).append(activity)
    expected_entries = {}
    for (unit_type, unit), listing in layout.entries.items():
        for key, operand_a, operand_b, _ in listing:
            _, cycle = layout.result["ops"][key]
            expected_entries.setdefault((unit_type, unit), []).append((key, cycle, operand_a, operand_b))

    def kind_class(kind):
        return CLASS_DISK if kind == 2 else CLASS_SPHERE

    def source_value(index, cycle, beat):
        source = layout.sources[index]
        if source[0] == "ray":
            return ray if ray is JUNK else ("ray", ray, source[1])
        if source[0] == "beat":
            return beat if beat is JUNK else ("beat", beat[0], beat[1], source[1])
        if source[0] == "y":
            return pipes.get((source[1], source[2], cycle), JUNK)
        return stores[index - layout.primaries]

    def expected(number, prim, kind, arg):
        value = arg.removeprefix("neg:")
        if value.startswith("ray."):
            return ("ray", number, value[4:])
        if value.startswith("beat."):
            return ("beat", number, prim, value[5:])
        return ("v", number, prim, problem.producer(prim, kind, value)[2])

    for cycle in range(end):
        # Pair in each record, as the hardware sees it, against the pair that really is at each offset
        in_flight = {cycle - start: number for start, number in starts.items() if 0 <= cycle - start <= layout.own}

        def active(activity):
            offset, prim, klass = activity
            if phase != offset % interval:
                return None
            number = records[offset // interval]
            if number is None:
                return None
            if klass != CLASS_ANY and kind_class(kinds[number][prim]) != klass:
                return None
            return number

        for offset, number in in_flight.items():
            if records[offset // interval] != number or phase != offset % interval:
                faults.append(f"cycle {cycle}: pair {number} at offset {offset} is not where the records say")

        beat = None
        for offset, number in in_flight.items():
            if offset in (0, 1):
                beat = (number, offset)
        beat = beat or JUNK

        # Units
        for unit_type, unit in layout.units:
            side_values = []
            for side in (0, 1):
                port = layout.port_of(unit_type, unit, side)
                chosen = []
                for number in by_port.get(port, []):
                    if any(active(layout.activities[a]) is not None for a in terms_of[number]):
                        chosen.append(number)
                if len(chosen) > 1:
                    faults.append(f"cycle {cycle}: port {port} selects {len(chosen)} inputs")
                value = None
                if chosen:
                    _, source, neg = layout.inputs[chosen[0]]
                    value = (source_value(source, cycle, beat), neg)
                side_values.append(value)
            running = []
            for key, offset, operand_a, operand_b in expected_entries.get((unit_type, unit), []):
                number = active((offset, key[0], KIND_CLASS[key[1]]))
                if number is not None:
                    running.append((key, number, operand_a, operand_b))
            if len(running) > 1:
                faults.append(f"cycle {cycle}: {unit_type}{unit} runs {len(running)} operations")
            for key, number, operand_a, operand_b in running:
                op = problem.ops[key]
                args = list(op["args"])
                if operand_a != self_operand(layout, key, 0):
                    args.reverse()
                for side, arg in enumerate(args):
                    want = (expected(number, key[0], key[1], arg), int(arg.startswith("neg:")))
                    if side_values[side] != want:
                        faults.append(f"cycle {cycle}: {key} of pair {number} reads {side_values[side]} on side "
                                      f"{side}, not {want}")
                pipes[(unit_type, unit, cycle + problem.latency[unit_type])] = ("v", number, key[0], key[2])
                control = op["control"]
                if unit_type == "add":
                    chosen = [n for n in by_port.get(layout.sub_port[unit], [])
                              if any(active(layout.activities[a]) is not None for a in terms_of[n])]
                    modes = [layout.inputs[n][1] for n in chosen]
                    want = [] if not control else [CONTROL_SIGN_A if control == "signa" else CONTROL_CONSTANT]
                    if modes != want:
                        faults.append(f"cycle {cycle}: {key} has sub control {modes}, not {want}")
                if unit_type == "div":
                    chosen = [n for n in by_port.get(layout.sqrt_port, [])
                              if any(active(layout.activities[a]) is not None for a in terms_of[n])]
                    if bool(chosen) != bool(control):
                        faults.append(f"cycle {cycle}: {key} has the wrong sqrt control")

        # Finish, flag and own
        for prim in (0, 1):
            offset = layout.finish[prim]
            number = records[offset // interval] if phase == offset % interval else None
            if number is not None:
                kind = "d" if kind_class(kinds[number][prim]) == CLASS_DISK else "s"
                for reader, arg, source, _ in layout.reads:
                    if reader == ("finish", prim, kind):
                        got = source_value(layout.source_index(source), cycle, beat)
                        if got != expected(number, prim, kind, arg):
                            faults.append(f"cycle {cycle}: finish {prim} of pair {number} reads {got} for {arg}")
                if kind == "s" and flags[prim][-1] != ("v", number, prim, "delta"):
                    faults.append(f"cycle {cycle}: finish {prim} of pair {number} reads flag {flags[prim][-1]}")
        number = records[layout.own // interval] if phase == layout.own % interval else None
        if number is not None:
            for prim in (0, 1):
                if results[prim][-1] != ("result", number, prim):
                    faults.append(f"cycle {cycle}: own result of pair {number} reads {results[prim][-1]}")

        # Clock edge
        new_stores = list(stores)
        for index, (chain, copy) in enumerate(layout.stores):
            if layout.chain_phase(chain) == phase:
                new_stores[index] = source_value(layout.store_source(index), cycle, beat)
        for prim in (0, 1):
            unit, ready, _ = layout.delta[prim]
            if phase == ready % interval:
                flags[prim] = [pipes.get(("add", unit, cycle), JUNK)] + flags[prim][:-1]
            if phase == layout.finish[prim] % interval:
                number = records[layout.finish[prim] // interval]
                results[prim] = [JUNK if number is None else ("result", number, prim)] + results[prim][:-1]
        stores = new_stores
        for number, (start, _, _) in enumerate(pairs):
            if cycle == start + ray_load:
                ray = number
        if cycle + 1 in starts:
            phase = 0
            records = [starts[cycle + 1]] + records[:-1]
        elif phase == interval - 1:
            phase = 0
            records = [None] + records[:-1]
        else:
            phase += 1
    return faults


def self_operand(layout, key, side):
    """Operand that the read list gives for one side of key, before any swap."""
    for reader, position, source, neg in layout.reads:
        if reader == ("op", key) and position == side:
            return (source, neg)
    return (("zero",), False)


def random_pairs(layout, seed, count=400):
    generator = random.Random(seed)
    pairs = []
    start = layout.restart_gap
    for _ in range(count):
        pairs.append((start, generator.randrange(4), generator.randrange(4)))
        roll = generator.random()
        if roll < 0.6:
            start += layout.interval
        elif roll < 0.85:
            start += layout.interval * generator.randint(2, 4)
        else:
            start += layout.restart_gap + generator.randrange(layout.interval * 2)
    return pairs


def check(layout):
    faults = []
    for column in (0, 3):
        for seed in (1, 2, 3):
            faults += simulate(layout, random_pairs(layout, seed), column)
    return faults


# PACKAGE
def describe(layout, source):
    kind = source[0]
    if kind in ("ray", "beat"):
        return f"{kind} {source[1]}"
    if kind == "y":
        return f"{source[1]}{source[2]} output"
    chain, copy = source[1], source[2]
    if chain[0] == "ray":
        return f"ray {chain[1]} copy {copy + 1}"
    if chain[0] == "capture":
        return f"primitive {'ab'[chain[1]]} {chain[2]} copy {copy}"
    _, prim, unit_type, unit, start = chain
    return f"{unit_type}{unit} result of cycle {start} ({'ab'[prim]}) copy {copy}"


def activity_text(activity):
    offset, prim, klass = activity
    return f"cycle {offset}, primitive {'ab'[prim]}, {('any kind', 'sphere', 'disk')[klass]}"


def tables(layout):
    """Name -> (values, comments) or int, for one LANES value."""
    out = {}
    out["ADDER_UNITS"] = layout.problem.units["add"]
    out["RECORDS"] = layout.records
    out["OWN_OFFSET"] = layout.own
    out["SOURCES"] = len(layout.sources)
    phases = sorted({layout.chain_phase(chain) for chain, _ in layout.stores})
    out["CLOCKS"] = len(phases)
    out["CLOCK_PHASE"] = (phases, [None] * len(phases))
    out["STORES"] = len(layout.stores)
    comments = [describe(layout, ("store",) + entry) for entry in layout.stores]
    out["STORE_SOURCE"] = ([layout.store_source(i) for i in range(len(layout.stores))], comments)
    out["STORE_CLOCK"] = ([phases.index(layout.chain_phase(chain)) for chain, _ in layout.stores], None)
    out["INPUTS"] = len(layout.inputs)
    comments = []
    for port, source, neg in layout.inputs:
        if port < layout.ports:
            unit_type, unit = layout.units[port // 2]
            text = f"{unit_type}{unit} {'ab'[port % 2]} <= {'neg ' if neg else ''}"
            comments.append(text + describe(layout, layout.sources[source]))
        elif port == layout.sqrt_port:
            comments.append("div square root")
        else:
            text = "sign of operand a" if source == CONTROL_SIGN_A else "one"
            comments.append(f"add{port - layout.ports} subtract <= {text}")
    out["INPUT_PORT"] = ([port for port, _, _ in layout.inputs], comments)
    out["INPUT_SOURCE"] = ([source for _, source, _ in layout.inputs], None)
    out["INPUT_NEG"] = ([neg for _, _, neg in layout.inputs], None)
    out["ACTIVITIES"] = len(layout.activities)
    out["ACTIVITY_OFFSET"] = ([a[0] for a in layout.activities], [activity_text(a) for a in layout.activities])
    out["ACTIVITY_PRIM"] = ([a[1] for a in layout.activities], None)
    out["ACTIVITY_CLASS"] = ([a[2] for a in layout.activities], None)
    out["TERMS"] = len(layout.terms)
    out["TERM_INPUT"] = ([t[0] for t in layout.terms], None)
    out["TERM_ACTIVITY"] = ([t[1] for t in layout.terms], None)

    def finish_source(prim, kind, arg):
        for reader, name, source, _ in layout.reads:
            if reader == ("finish", prim, kind) and name == arg:
                return layout.source_index(source)
        sys.exit(f"error: no finish read of {arg}")

    pair = [None, None]
    out["FINISH_OFFSET"] = ([layout.finish[p] for p in (0, 1)], pair)
    for name, kind, arg in (("FINISH_T1", "s", "t1"), ("FINISH_T2", "s", "t2"), ("FINISH_T", "d", "t"),
                            ("FINISH_DIST", "d", "dist"), ("FINISH_RADIUS", "d", "beat.radius"),
                            ("FINISH_T_MIN", "s", "ray.t_min"), ("FINISH_T_MAX", "s", "ray.t_max")):
        out[name] = ([finish_source(p, kind, arg) for p in (0, 1)], pair)
        if arg.startswith("ray."):
            if [finish_source(p, "d", arg) for p in (0, 1)] != out[name][0]:
                sys.exit("error: the two kinds read the ray range from different registers")
    out["DELTA_ADDER"] = ([layout.delta[p][0] for p in (0, 1)], pair)
    out["DELTA_PHASE"] = ([layout.delta[p][1] % layout.interval for p in (0, 1)], pair)
    out["FLAG_COPIES"] = ([layout.delta[p][2] for p in (0, 1)], pair)
    out["RESULT_COPIES"] = ([layout.result_copies[p] for p in (0, 1)], pair)
    return out


def write_package(layouts):
    per_lanes = {lanes: tables(layout) for lanes, layout in layouts.items()}
    names = list(per_lanes[1])
    sizes = {}
    counts = {"STORE_SOURCE": "STORES", "STORE_CLOCK": "STORES", "INPUT_PORT": "INPUTS", "INPUT_SOURCE": "INPUTS",
              "INPUT_NEG": "INPUTS", "ACTIVITY_OFFSET": "ACTIVITIES", "ACTIVITY_PRIM": "ACTIVITIES",
              "ACTIVITY_CLASS": "ACTIVITIES", "TERM_INPUT": "TERMS", "TERM_ACTIVITY": "TERMS",
              "CLOCK_PHASE": "CLOCKS"}
    for name in names:
        if isinstance(per_lanes[1][name], tuple):
            sizes[name] = max(len(per_lanes[lanes][name][0]) for lanes in layouts)

    lines = ["// Schedule tables of prim_engine, written by model/schedule/derive_schedule.py emit.",
             "package prim_schedule_pkg;",
             "",
             "  import isect_pkg::LANES;",
             "",
             "  // ACTIVITY CLASSES",
             f"  localparam int CLASS_ANY = {CLASS_ANY};",
             f"  localparam int CLASS_SPHERE = {CLASS_SPHERE};  // every kind but a disk",
             f"  localparam int CLASS_DISK = {CLASS_DISK};",
             "",
             "  // CONTROL INPUTS",
             f"  localparam int CONTROL_CONSTANT = {CONTROL_CONSTANT};",
             f"  localparam int CONTROL_SIGN_A = {CONTROL_SIGN_A};",
             ""]
    for name, size in sizes.items():
        if name in counts:
            lines.append(f"  localparam int {name}_SIZE = {size};")
    lines.append("")
    for lanes, table in per_lanes.items():
        lines.append(f"  // LANES = {lanes}")
        for name in names:
            entry = table[name]
            if not isinstance(entry, tuple):
                lines.append(f"  localparam int {name}_{lanes} = {entry};")
        for name in names:
            entry = table[name]
            if not isinstance(entry, tuple):
                continue
            values, comments = entry
            size = sizes[name]
            dimension = f"{name}_SIZE" if name in counts else "2"
            padded = list(values) + [0] * (size - len(values))
            if comments is None or all(c is None for c in comments):
                lines.append(f"  localparam int {name}_{lanes} [{dimension}] = '{{")
                for start in range(0, len(padded), 16):
                    chunk = ", ".join(str(v) for v in padded[start:start + 16])
                    tail = "," if start + 16 < len(padded) else ""
                    lines.append(f"    {chunk}{tail}")
                lines.append("  };")
            else:
                lines.append(f"  localparam int {name}_{lanes} [{dimension}] = '{{")
                for index, value in enumerate(padded):
                    tail = "," if index + 1 < len(padded) else " "
                    comment = comments[index] if index < len(comments) else "unused"
                    lines.append(f"    {value}{tail}  // {index}: {comment}")
                lines.append("  };")
        lines.append("")
    lines.append("  // SELECTED BY LANES")
    for name in names:
        entry = per_lanes[1][name]
        if isinstance(entry, tuple):
            dimension = f"{name}_SIZE" if name in counts else "2"
            lines.append(f"  localparam int {name} [{dimension}] = (LANES == 1) ? {name}_1 : "
                         f"(LANES == 2) ? {name}_2 : {name}_3;")
        else:
            lines.append(f"  localparam int {name} = (LANES == 1) ? {name}_1 : (LANES == 2) ? {name}_2 : {name}_3;")
    lines += ["", "endpackage", ""]
    PACKAGE.write_text("\n".join(lines))
    print(f"wrote {PACKAGE.relative_to(ROOT)}")

    text = (ROOT / "rtl" / "isect_pkg.sv").read_text()
    for name, attribute in (("TILE_LATENCY", "tile_latency"), ("RESTART_GAP", "restart_gap")):
        values = {lanes: getattr(layout, attribute) for lanes, layout in layouts.items()}
        want = f"(LANES == 1) ? {values[1]} : (LANES == 2) ? {values[2]} : {values[3]}"
        if f"localparam int {name} = {want};" not in text:
            sys.exit(f"error: rtl/isect_pkg.sv must declare localparam int {name} = {want};")


# DOCUMENT TABLES
def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out)


def slot_names(layout):
    """(unit type, unit, start, prim) -> {kind: operation name}."""
    slots = {}
    for key, (unit, start) in layout.result["ops"].items():
        unit_type = layout.problem.ops[key]["unit"]
        slots.setdefault((unit_type, unit, start, key[0]), {})[key[1]] = key[2]
    return slots


def reservation_rows(layout):
    slots = slot_names(layout)
    header = ["Phase"] + [f"{unit_type}{unit}" for unit_type, unit in layout.units]
    rows = []
    for phase in range(layout.interval):
        row = [phase]
        for unit_type, unit in layout.units:
            text = ""
            for (slot_type, slot_unit, start, prim), names in slots.items():
                if (slot_type, slot_unit) == (unit_type, unit) and start % layout.interval == phase:
                    if "c" in names:
                        label = names["c"]
                    else:
                        label = f"{names.get('s', '-')}/{names.get('d', '-')}"
                    text = f"{'AB'[prim]}{start} {label}"
            row.append(text or "--")
        rows.append(row)
    return header, rows


def lifetime_rows(layout):
    slots = slot_names(layout)
    last = {}
    for reader, _, source, _ in layout.reads:
        if source[0] != "store":
            continue
        cycle = layout.finish[reader[1]] if reader[0] == "finish" else layout.result["ops"][reader[1]][1]
        last[source[1]] = max(last.get(source[1], 0), cycle)
    rows = []
    for chain in sorted(layout.copies, key=Layout.chain_order):
        if chain[0] == "ray":
            name, written = f"ray {chain[1]}", RAY_HELD_UNTIL
        elif chain[0] == "capture":
            name, written = f"{'AB'[chain[1]]} {chain[2]}", chain[1]
        else:
            _, prim, unit_type, unit, start = chain
            names = slots[(unit_type, unit, start, prim)]
            label = names["c"] if "c" in names else f"{names.get('s', '-')}/{names.get('d', '-')}"
            name = f"{'AB'[prim]} {label}"
            written = start + layout.problem.latency[unit_type]
        order = {"ray": 0, "capture": 1, "chain": 2}[chain[0]]
        prim = 0 if chain[0] == "ray" else chain[1]
        rows.append(((order, prim, written, name), [name, written, last[chain], last[chain] - written,
                                                     layout.copies[chain]]))
    rows = [row for _, row in sorted(rows)]
    return ["Value", "Written", "Last read", "Lifetime", "Copies"], rows


def alone(problem, prim, kind):
    """Finish cycle of one primitive of one kind with units to spare."""
    first = earliest(problem)
    finish = 0
    for key in problem.ops:
        if key[0] == prim and key[1] in ("c", kind) and any(r == "finish" and t == (prim, kind)
                                                             for r, t in problem.readers(key)):
            finish = max(finish, first[key] + problem.latency[problem.ops[key]["unit"]])
    return finish


def print_tables(layouts):
    print("\nSummary\n")
    rows = []
    for lanes, layout in layouts.items():
        problem = layout.problem
        rows.append([lanes, layout.interval, problem.units["add"], problem.latency["div"],
                     f"{layout.finish[0]}, {layout.finish[1]}", layout.own, layout.tile_latency,
                     layout.restart_gap])
    print(rst_table(["LANES", "Interval", "Adders", "Divider", "Finish", "Own result", "TILE_LATENCY",
                     "RESTART_GAP"], rows))
    problem = layouts[2].problem
    print("\nAlone: " + ", ".join(f"{'AB'[p]} {k} {alone(problem, p, k)}" for p in (0, 1) for k in "sd"))
    for lanes, layout in layouts.items():
        print(f"\nReservation table, LANES = {lanes}\n")
        print(rst_table(*reservation_rows(layout)))
    print("\nOperand store, LANES = 2\n")
    print(rst_table(*lifetime_rows(layouts[2])))
    print("\nStore\n")
    rows = [[lanes, len(layout.stores), layout.stored_bits(), len(layout.inputs)] for lanes, layout in layouts.items()]
    print(rst_table(["LANES", "Store registers", "Stored bits", "Multiplexer inputs"], rows))
    print("\nBudget\n")
    steps = [("Intake", 4), ("Dispatch and ray setup", 12), ("Stream to column 0", 10)]
    rows = [[name] + [value] * 3 for name, value in steps]
    rows.append(["Tile (TILE_LATENCY)"] + [layouts[lanes].tile_latency for lanes in (1, 2, 3)])
    rows.append(["Hit return", 4, 4, 4])
    totals = [sum(value for _, value in steps) + layouts[lanes].tile_latency + 4 for lanes in (1, 2, 3)]
    rows.append(["Total"] + totals)
    rows.append(["Margin to 120"] + [120 - total for total in totals])
    print(rst_table(["Step", "1 lane", "2 lanes", "3 lanes"], rows))


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    solve_command = commands.add_parser("solve")
    solve_command.add_argument("--lanes", type=int, choices=(1, 2, 3), required=True)
    solve_command.add_argument("--bound", type=int, default=90, help="latest finish cycle searched")
    solve_command.add_argument("--effort", type=float, default=600.0, help="deterministic time of each search")
    commands.add_parser("emit")
    commands.add_parser("check")
    arguments = parser.parse_args()

    if arguments.command == "solve":
        problem = Problem(arguments.lanes)
        result = solve(problem, arguments.bound, arguments.effort)
        if result is None:
            sys.exit(f"error: no schedule with a finish by cycle {arguments.bound}")
        layout = Layout(problem, result)
        faults = check(layout)
        if faults:
            sys.exit("error: " + "\n".join(faults[:20]))
        write_schedule(problem, result)
        return

    layouts = {}
    for lanes in (1, 2, 3):
        problem = Problem(lanes)
        layout = Layout(problem, read_schedule(problem))
        faults = check(layout)
        if faults:
            sys.exit(f"error: lanes {lanes}:\n" + "\n".join(faults[:20]))
        print(f"lanes {lanes}: checked, tile latency {layout.tile_latency}, {len(layout.stores)} store registers, "
              f"{layout.stored_bits()} stored bits, {len(layout.inputs)} multiplexer inputs")
        layouts[lanes] = layout
    if arguments.command == "emit":
        write_package(layouts)
        print_tables(layouts)


if __name__ == "__main__":
    main()
