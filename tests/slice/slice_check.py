#!/usr/bin/env python3
# ============================================================================
# slice_check.py       Cycle-accurate port check of rce_slice
# ============================================================================

import argparse
import os
import random
import re
import sys

import numpy as np

sys.dont_write_bytecode = True

import reference  # noqa: E402

# ============================================================================
# Bundle layout (rce_pkg)
# ============================================================================
DATA_W = 512
QUEUE_DEPTH = 8
ENTRIES = 8

BEAT_OP_LO = 512
BEAT_RANK_LO = 518
BEAT_LINE_LO = 524
BEAT_LAST = 527
BEAT_FP = 528
BEAT_MALFORMED = 529

CMD_ADDR_LO = 512
CMD_FP = 519
CMD_KIND_LO = 520
CMD_CAPTURE = 522
CMD_ENTRY_LO = 523
CMD_PULL = 526
CMD_PULL_LO = 527
CMD_SLOT_LO = 530
CMD_W = 533

DRAIN_SLOT_LO = 512
BEAT_W = 530
DRAIN_W = 515

MASK_DATA = (1 << DATA_W) - 1


# ============================================================================
# Helpers
# ============================================================================

def line_to_int(elements):
    value = 0
    for index, element in enumerate(elements):
        value |= int(element) << (32 * index)
    return value


def int_to_line(value):
    return np.array([(value >> (32 * index)) & 0xFFFFFFFF for index in range(16)], dtype=np.uint32)


def random_float(rng):
    pick = rng.random()
    sign = rng.getrandbits(1) << 31
    if pick < 0.84:
        return sign | (rng.randint(118, 136) << 23) | rng.getrandbits(23)
    if pick < 0.89:
        return sign | rng.getrandbits(23)
    if pick < 0.92:
        return sign
    if pick < 0.95:
        return sign | (rng.randint(250, 254) << 23) | rng.getrandbits(23)
    if pick < 0.97:
        return sign | 0x7F800000
    if pick < 0.98:
        return sign | 0x7F800000 | (rng.getrandbits(23) | 1)
    return rng.getrandbits(32)


def compress(data, desc):
    dtype = (desc >> 16) & 3
    beat = data & MASK_DATA
    beat |= (desc & 0x3F) << BEAT_OP_LO
    beat |= ((desc >> 6) & 0x3F) << BEAT_RANK_LO
    beat |= ((desc >> 12) & 0x7) << BEAT_LINE_LO
    beat |= ((desc >> 15) & 1) << BEAT_LAST
    beat |= int(dtype == 1) << BEAT_FP
    beat |= (dtype >> 1) << BEAT_MALFORMED
    return beat


# ============================================================================
# Slice model
# ============================================================================

class SliceModel:
    """Port-level state of one slice, stepped one clock edge at a time."""

    def __init__(self, lanes):
        self.lanes = lanes
        self.halves = 16 // lanes
        self.credits = QUEUE_DEPTH
        self.h_ready = 0
        self.beat_valid = 0
        self.beat = 0
        self.pass_valid = 0
        self.pass_beat = 0
        self.cmd_valid = 0
        self.cmd = 0
        self.credit = 0
        self.drain_valid = 0
        self.drain = 0
        self.pull = 0
        self.pull_entry = 0
        self.pull_slot = 0
        self.lines = {}
        self.buffer = [[0] * self.halves for _ in range(ENTRIES)]
        self.captures = []
        self.reset_n = 0
        self.commands = 0
        self.additions = 0

    def half_mask(self, half):
        width = DATA_W // self.halves
        return ((1 << width) - 1) << (width * half)

    def read_buffer(self, entry):
        return sum(self.buffer[entry][half] for half in range(self.halves))

    def step(self, edge, inputs):
        # The slice registers rst_n on entry, so an edge acts on the value
        # sampled at the edge before.
        reset = not self.reset_n
        self.reset_n = inputs["rst_n"]

        # Port station
        if reset:
            self.credits = QUEUE_DEPTH
            self.h_ready = 0
            self.beat_valid = 0
        else:
            accept = inputs["h_valid"] and self.h_ready
            self.credits = self.credits - int(accept) + inputs["inner_credit"]
            self.h_ready = int(inputs["port_open"] and self.credits != 0)
            self.beat_valid = int(accept)
        self.beat = compress(inputs["h_data"], inputs["h_desc"])

        # Feedthroughs
        self.pass_valid = 0 if reset else inputs["outer_beat_valid"]
        self.pass_beat = inputs["outer_beat"]
        self.cmd_valid = 0 if reset else inputs["inner_cmd_pass_valid"]
        self.cmd = inputs["inner_cmd_pass"]
        if reset:
            self.cmd &= ~(1 << CMD_PULL)
        self.credit = 0 if reset else inputs["inner_credit_pass"]

        # Drain register samples the buffer as it stood before this edge
        self.drain_valid = 0 if reset else int(self.pull or inputs["outer_drain_valid"])
        if self.pull:
            self.drain = (self.pull_slot << DRAIN_SLOT_LO) | self.read_buffer(self.pull_entry)
        else:
            self.drain = inputs["outer_drain"]

        # Captures that land on this edge
        for capture in [item for item in self.captures if item[0] == edge]:
            _, entry, half, value = capture
            self.buffer[entry][half] = value & self.half_mask(half)
        self.captures = [item for item in self.captures if item[0] != edge]

        # S0 register
        command = inputs["inner_cmd"]
        self.pull = 0 if reset else (command >> CMD_PULL) & 1
        self.pull_entry = (command >> CMD_PULL_LO) & 7
        self.pull_slot = (command >> CMD_SLOT_LO) & 7
        if inputs["inner_cmd_valid"] and not reset:
            self.accumulate(edge, command)

    def accumulate(self, edge, command):
        address = (command >> CMD_ADDR_LO) & 0x7F
        fp = (command >> CMD_FP) & 1
        kind = (command >> CMD_KIND_LO) & 3
        data = int_to_line(command & MASK_DATA)
        stored = self.lines.get(address)
        if stored is None:
            assert kind == reference.KIND_FIRST
            stored = np.zeros(16, dtype=np.uint32)
        result = reference.element_result(fp, kind, stored, data)
        self.lines[address] = result
        self.commands += 1
        self.additions += int(kind == reference.KIND_ADD)
        if (command >> CMD_CAPTURE) & 1:
            entry = (command >> CMD_ENTRY_LO) & 7
            value = line_to_int(result)
            for half in range(self.halves):
                self.captures.append((edge + 4 + half, entry, half, value))

    def outputs(self):
        control = (self.h_ready | (self.beat_valid << 1) | (self.pass_valid << 2) |
                   (self.drain_valid << 3) | (self.cmd_valid << 4) | (self.credit << 5))
        return control, self.beat, self.pass_beat, self.drain, self.cmd


# ============================================================================
# Stimulus
# ============================================================================

class Sequencer:
    """Legal command, pull and credit traffic toward one slice."""

    def __init__(self, rng, lanes, cycles):
        self.rng = rng
        self.lanes = lanes
        self.cycles = cycles
        self.spacing = 3 if lanes == 16 else 4
        self.gap = 1 if lanes == 16 else 2
        self.pool = rng.sample(range(128), 6)
        self.last_use = {}
        self.line_fp = {}
        self.last_command = -10
        self.entry_state = ["free"] * ENTRIES
        self.entry_landed = [0] * ENTRIES
        self.entry_pulled = [-10] * ENTRIES
        self.pull_edges = set()
        self.credit_queue = []
        self.sweep = []
        self.reset_edges = set(range(0, 4)) | set(range(cycles // 2, cycles // 2 + 3))
        self.quiet_edges = set(range(cycles // 2 - 8, cycles // 2 + 3))
        self.sweep_start = cycles - 700
        self.pulls = 0
        self.closest = 0

    def command(self, edge):
        if edge in self.quiet_edges or self.in_reset(edge):
            return 0, self.rng.getrandbits(CMD_W) & ~(1 << CMD_PULL)
        if edge - self.last_command < self.gap:
            return 0, self.rng.getrandbits(CMD_W)

        if edge >= self.sweep_start:
            if not self.sweep:
                return 0, self.rng.getrandbits(CMD_W)
            address = self.sweep[0]
            if edge - self.last_use.get(address, -10) < self.spacing:
                return 0, self.rng.getrandbits(CMD_W)
            entry = self.free_entry(edge)
            if entry is None:
                return 0, self.rng.getrandbits(CMD_W)
            self.sweep.pop(0)
            kind = reference.KIND_KEEP
            capture = 1
        else:
            if self.rng.random() > 0.85:
                return 0, self.rng.getrandbits(CMD_W)
            if self.rng.random() < 0.85:
                candidates = self.pool
            else:
                candidates = [self.rng.randrange(128)]
            candidates = [a for a in candidates if edge - self.last_use.get(a, -10) >= self.spacing]
            if not candidates:
                return 0, self.rng.getrandbits(CMD_W)
            address = self.rng.choice(candidates)
            if address not in self.line_fp:
                kind = reference.KIND_FIRST
            else:
                kind = self.rng.choices([reference.KIND_ADD, reference.KIND_KEEP, reference.KIND_FIRST],
                                        [80, 10, 10])[0]
            if kind == reference.KIND_FIRST:
                self.line_fp[address] = self.rng.getrandbits(1)
            capture = int(self.rng.random() < 0.3)
            entry = self.free_entry(edge) if capture else None
            if entry is None:
                capture = 0
                entry = self.rng.randrange(ENTRIES)

        if edge - self.last_use.get(address, -10) == self.spacing:
            self.closest += 1
        self.last_use[address] = edge
        self.last_command = edge
        fp = self.line_fp[address]
        if fp:
            data = line_to_int([random_float(self.rng) for _ in range(16)])
        else:
            data = self.rng.getrandbits(DATA_W)
        if capture:
            self.entry_state[entry] = "captured"
            self.entry_landed[entry] = edge + 4 + (16 // self.lanes - 1)
        value = data
        value |= address << CMD_ADDR_LO
        value |= fp << CMD_FP
        value |= kind << CMD_KIND_LO
        value |= capture << CMD_CAPTURE
        value |= entry << CMD_ENTRY_LO
        return 1, value

    def free_entry(self, edge):
        free = [e for e in range(ENTRIES)
                if self.entry_state[e] == "free" and self.entry_pulled[e] < edge + 4]
        return self.rng.choice(free) if free else None

    def pull(self, edge, command):
        command &= ~((1 << CMD_PULL) | (7 << CMD_PULL_LO) | (7 << CMD_SLOT_LO))
        command |= self.rng.getrandbits(3) << CMD_PULL_LO
        command |= self.rng.getrandbits(3) << CMD_SLOT_LO
        if edge in self.quiet_edges or self.in_reset(edge):
            return command
        ready = [e for e in range(ENTRIES)
                 if self.entry_state[e] == "captured" and self.entry_landed[e] <= edge]
        chance = 0.9 if edge >= self.sweep_start else 0.4
        if not ready or self.rng.random() > chance:
            return command
        entry = self.rng.choice(ready)
        self.entry_state[entry] = "free"
        self.entry_pulled[entry] = edge
        self.pull_edges.add(edge)
        self.pulls += 1
        command &= ~(7 << CMD_PULL_LO)
        command |= (1 << CMD_PULL) | (entry << CMD_PULL_LO)
        return command

    # The slice acts on rst_n one edge late, because it registers it.
    def in_reset(self, edge):
        return edge in self.reset_edges or edge - 1 in self.reset_edges

    def inputs(self, edge, model):
        rng = self.rng
        rst_n = int(edge not in self.reset_edges)
        active = not self.in_reset(edge)
        if not active:
            self.credit_queue = []
        if edge == self.sweep_start:
            self.sweep = sorted(self.line_fp)

        valid, command = self.command(edge)
        command = self.pull(edge, command)

        credit = 0
        if self.credit_queue and self.credit_queue[0] <= edge and active:
            self.credit_queue.pop(0)
            credit = 1

        outer_drain_valid = int(active and edge - 1 not in self.pull_edges and rng.random() < 0.3)
        values = {
            "rst_n": rst_n,
            "port_open": int(rng.random() < 0.9),
            "h_valid": int(rng.random() < 0.7),
            "h_data": rng.getrandbits(DATA_W),
            "h_desc": rng.getrandbits(64),
            "inner_cmd_valid": valid,
            "inner_cmd": command,
            "inner_cmd_pass_valid": int(rng.random() < 0.5),
            "inner_cmd_pass": rng.getrandbits(CMD_W),
            "inner_credit": credit,
            "inner_credit_pass": int(rng.random() < 0.3),
            "outer_beat_valid": int(rng.random() < 0.5),
            "outer_beat": rng.getrandbits(BEAT_W),
            "outer_drain_valid": outer_drain_valid,
            "outer_drain": rng.getrandbits(DRAIN_W),
        }
        if active and values["h_valid"] and model.h_ready:
            self.credit_queue.append(edge + rng.randint(2, 14))
            self.credit_queue.sort()
        return values


# ============================================================================
# Vector file
# ============================================================================

CONTROL_INPUTS = ["rst_n", "port_open", "h_valid", "inner_cmd_valid", "inner_cmd_pass_valid",
                  "inner_credit", "inner_credit_pass", "outer_beat_valid", "outer_drain_valid"]
WIDE_INPUTS = ["h_data", "h_desc", "inner_cmd", "inner_cmd_pass", "outer_beat", "outer_drain"]


def generate(path, lanes, cycles, seed, corrupt):
    rng = random.Random(seed)
    sequencer = Sequencer(rng, lanes, cycles)
    model = SliceModel(lanes)
    with open(path, "w") as handle:
        for edge in range(cycles):
            values = sequencer.inputs(edge, model)
            model.step(edge, values)
            control = sum(values[name] << bit for bit, name in enumerate(CONTROL_INPUTS))
            expected = list(model.outputs())
            if corrupt and edge == cycles - 50:
                expected[3] ^= 1 << 7
            fields = [control] + [values[name] for name in WIDE_INPUTS] + expected
            handle.write(" ".join("%x" % field for field in fields) + "\n")
    return model, sequencer


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check rce_slice cycle by cycle at its ports.")
    parser.add_argument("--lanes", type=int, choices=(8, 16), default=16)
    parser.add_argument("--cycles", type=int, default=8000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="plant one wrong drain bit")
    parser.add_argument("--build", default=os.path.join(reference.REPOSITORY, "build", "slice_dev", "slice"))
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    path = os.path.join(arguments.build, "slice_vectors_%d_%d.hex" % (arguments.lanes, arguments.seed))
    model, sequencer = generate(path, arguments.lanes, arguments.cycles, arguments.seed, arguments.corrupt)
    print("lanes %d cycles %d commands %d additions %d at minimum spacing %d pulls %d lines %d unswept %d"
          % (arguments.lanes, arguments.cycles, model.commands, model.additions,
             sequencer.closest, sequencer.pulls, len(model.lines), len(sequencer.sweep)))

    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "tb_slice.sv")
    code, output = reference.build_and_run("tb_slice", bench, arguments.build, arguments.lanes,
                                           ["+vectors=" + path])
    print(output.strip()[-3000:])

    found = re.search(r"slice cycles (\d+) mismatches (\d+)", output)
    if code != 0 or found is None:
        print("FAIL: slice bench exit %d" % code)
        return 1
    if int(found.group(1)) != arguments.cycles or int(found.group(2)) != 0:
        print("FAIL: %s cycles checked, %s mismatches" % (found.group(1), found.group(2)))
        return 1
    print("PASS: %d cycles at %d lanes" % (arguments.cycles, arguments.lanes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
