"""Checks of the reference model against the specification's rules"""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from milo_prf_model import Inputs, MiloPrfModel, RetireSlot, Slot  # noqa: E402


def reset(model, cycles=4):
    for _ in range(cycles):
        model.step(Inputs(rst_n=False))
    model.step(Inputs())


class BackEnd:
    """Keeps the specification's rules for the back end and tracks ownership"""

    def __init__(self, model, rng, branch_rate=0.2, restore_rate=0.02, flush_rate=0.005):
        self.model = model
        self.rng = rng
        self.in_flight = []
        self.branch_rate = branch_rate
        self.restore_rate = restore_rate
        self.flush_rate = flush_rate
        self.flushed_at = None

    def group(self):
        slots = []
        for _ in range(4):
            slots.append(Slot(
                valid=self.rng.random() < 0.9,
                src1=self.rng.randrange(32),
                src2=self.rng.randrange(32),
                dst=self.rng.randrange(32),
                dst_valid=self.rng.random() < 0.7,
                branch=self.rng.random() < self.branch_rate,
            ))
        return slots

    def inputs(self, cycle):
        inputs = Inputs(rn_in_valid=True, rn_in_slots=self.group())
        retiring = [op for op in self.in_flight[:4]]
        if retiring and self.rng.random() < 0.6:
            count = self.rng.randint(1, len(retiring))
            inputs.retire = [RetireSlot() for _ in range(4)]
            for index, op in enumerate(retiring[:count]):
                inputs.retire[index] = RetireSlot(True, op["dst_valid"], op["dst"], op["pdst"], op["old_pdst"], op["ckpt_valid"])
            del self.in_flight[:count]
        branches = [index for index, op in enumerate(self.in_flight) if op["ckpt_valid"]]
        roll = self.rng.random()
        if roll < self.flush_rate:
            inputs.rs_flush = True
            self.in_flight.clear()
            self.flushed_at = cycle
        elif branches and roll < self.flush_rate + self.restore_rate:
            index = self.rng.choice(branches)
            inputs.rs_valid = True
            inputs.rs_ckpt = self.in_flight[index]["ckpt"]
            del self.in_flight[index + 1:]
            self.flushed_at = cycle
        return inputs

    def take(self, outputs, inputs, cycle):
        if not (outputs.rn_out_valid and inputs.rn_out_ready):
            return
        if self.flushed_at is not None and cycle <= self.flushed_at + 1:
            return
        for slot in outputs.rn_out_slots:
            if slot.valid:
                self.in_flight.append({
                    "dst_valid": slot.dst_valid, "dst": slot.dst,
                    "pdst": slot.pdst, "old_pdst": slot.old_pdst,
                    "ckpt_valid": slot.ckpt_valid, "ckpt": slot.ckpt,
                })


def run_random(num_pregs, seed, cycles=3000):
    rng = random.Random(seed)
    model = MiloPrfModel(num_pregs)
    reset(model)
    renamed = 0
    destinations = {}
    back_end = BackEnd(model, rng)
    for cycle in range(cycles):
        inputs = back_end.inputs(cycle)
        outputs = model.step(inputs)
        if outputs.rn_out_valid and inputs.rn_out_ready:
            renamed += 1
        back_end.take(outputs, inputs, cycle)
        check_ownership(model, back_end)
    return renamed, destinations


def check_ownership(model, back_end):
    state = model.state
    free = []
    pointer = state.head.copy()
    for _ in range(state.free()):
        free.append(state.free_list[pointer.index])
        pointer = pointer.step()
    mapped = set(state.commit_map)
    assert len(set(free)) == len(free), "a register is twice in the free list"
    assert not (set(free) & mapped), "a register is both free and committed"


def test_reset_state():
    model = MiloPrfModel(128)
    reset(model)
    assert model.state.spec_map == list(range(32))
    assert model.state.free() == 96
    assert model.rn_in_ready


def test_in_group_dependencies():
    model = MiloPrfModel(128)
    reset(model)
    slots = [Slot(True, 1, 2, 3, True, False), Slot(True, 3, 3, 3, True, False),
             Slot(True, 3, 1, 4, True, True), Slot(True, 4, 3, 5, False, False)]
    model.step(Inputs(rn_in_valid=True, rn_in_slots=slots))
    model.step(Inputs())
    outputs = model.step(Inputs())
    out = outputs.rn_out_slots
    assert outputs.rn_out_valid
    assert [slot.pdst for slot in out] == [32, 33, 34, 0]
    assert out[1].psrc1 == 32 and out[1].old_pdst == 32
    assert out[2].psrc1 == 33 and out[3].psrc1 == 34 and out[3].psrc2 == 33
    assert out[2].ckpt_valid and out[2].ckpt == 0


def test_restore_of_squashed_branch_is_void():
    model = MiloPrfModel(128)
    reset(model)
    for _ in range(12):
        slots = [Slot(True, 0, 0, 1, True, True)] + [Slot() for _ in range(3)]
        model.step(Inputs(rn_in_valid=True, rn_in_slots=slots))
    for _ in range(4):
        model.step(Inputs())
    assert model.state.in_use_count() == 12
    head_at_branch = model.state.checkpoints[2][1].index
    model.step(Inputs(rs_valid=True, rs_ckpt=2))
    model.step(Inputs(rs_valid=True, rs_ckpt=5))
    model.step(Inputs())
    model.step(Inputs())
    assert model.state.ckpt_head == 3
    assert model.state.head.index == head_at_branch


def rename_singles(model, count, branch=False, dst_valid=True):
    """Renames count one-slot groups and returns their renamed slots"""
    out = []
    for _ in range(count):
        slots = [Slot(True, 0, 0, 1, dst_valid, branch)] + [Slot() for _ in range(3)]
        outputs = model.step(Inputs(rn_in_valid=True, rn_in_slots=slots))
        if outputs.rn_out_valid:
            out.append(outputs.rn_out_slots[0])
    for _ in range(3):
        outputs = model.step(Inputs())
        if outputs.rn_out_valid:
            out.append(outputs.rn_out_slots[0])
    return out


def retire_slots(model, renamed):
    for start in range(0, len(renamed), 4):
        retire = [RetireSlot() for _ in range(4)]
        for index, slot in enumerate(renamed[start:start + 4]):
            retire[index] = RetireSlot(True, slot.dst_valid, slot.dst, slot.pdst, slot.old_pdst, slot.ckpt_valid)
        model.step(Inputs(retire=retire))
    model.step(Inputs())


def test_restore_after_tail_wrap():
    model = MiloPrfModel(96)
    reset(model)
    older = rename_singles(model, 56)
    retire_slots(model, older[:48])
    older += rename_singles(model, 10)
    branch = rename_singles(model, 1, branch=True, dst_valid=False)
    assert model.state.head.index == 2 and model.state.head.wrap == 1
    retire_slots(model, older[48:])
    assert model.state.tail.index == 2 and model.state.free() == 64
    model.step(Inputs(rs_valid=True, rs_ckpt=branch[0].ckpt))
    for _ in range(3):
        model.step(Inputs())
    assert model.state.free() == 64


def restore(model, ident):
    """Requests a restore and waits until rename is free again"""
    model.step(Inputs(rs_valid=True, rs_ckpt=ident))
    for _ in range(4):
        model.step(Inputs())


def offer(model, slots):
    """Offers a group in the first cycle in which rn_in is ready"""
    while not model.rn_in_ready:
        model.step(Inputs())
    model.step(Inputs(rn_in_valid=True, rn_in_slots=slots + [Slot() for _ in range(4 - len(slots))]))


def next_output(model):
    for _ in range(8):
        outputs = model.step(Inputs())
        if outputs.rn_out_valid:
            return outputs.rn_out_slots
    raise AssertionError("no group reached rn_out")


def branch_group(branches, src1, src2, dst, dst2):
    slots = [Slot(True, src1, src2, dst, True, False), Slot(True, 0, 0, 0, False, True)]
    if branches == 2:
        slots += [Slot(True, 0, 0, dst2, True, False), Slot(True, 0, 0, 0, False, True)]
    return slots


@pytest.mark.parametrize("branches,which", [(1, 0), (2, 0), (2, 1)])
def test_restore_in_rename_cycle_keeps_older_save(branches, which):
    model = MiloPrfModel(128)
    reset(model)
    offer(model, [Slot(True, 0, 0, 0, False, True)])
    next_output(model)

    # E takes checkpoints 1 and 2 and maps r3 to p32, then rename goes back to them
    offer(model, branch_group(branches, 0, 0, 3, 6))
    assert next_output(model)[0].pdst == 32
    restore(model, 0)

    # G takes the same checkpoints and maps r4 to p32; the restore is requested as it renames
    offer(model, branch_group(branches, 3, 4, 4, 7))
    ident = (model.state.ckpt_head + which) % 128
    model.step(Inputs(rs_valid=True, rs_ckpt=ident))
    outputs = model.step(Inputs())
    assert outputs.rn_out_valid and outputs.rn_out_slots[2 * which + 1].ckpt == ident
    assert outputs.rn_out_slots[0].pdst == 32 and outputs.rn_out_slots[0].psrc1 == 3
    assert model.state.ckpt_head == ident + 1

    # E's save is applied, by this restore and by a later one
    offer(model, [Slot(True, 3, 4, 5, True, False)])
    out = next_output(model)
    assert (out[0].psrc1, out[0].psrc2) == (32, 4)
    restore(model, ident)
    offer(model, [Slot(True, 3, 4, 0, False, False)])
    out = next_output(model)
    assert (out[0].psrc1, out[0].psrc2) == (32, 4)

    # the group's other checkpoint is saved as usual
    if branches == 2:
        other = ident + 1 if which == 0 else ident - 1
        assert model.state.checkpoints[other][0][4] == 32
        assert model.state.checkpoints[other][0][7] == (33 if which == 0 else 7)
    if which == 1:
        restore(model, ident - 1)
        offer(model, [Slot(True, 3, 4, 0, False, False)])
        out = next_output(model)
        assert (out[0].psrc1, out[0].psrc2) == (3, 32)


def test_restore_in_rename_cycle_without_older_save():
    model = MiloPrfModel(128)
    reset(model)
    offer(model, [Slot(True, 0, 0, 1, True, True)])
    model.step(Inputs(rs_valid=True, rs_ckpt=0))
    model.step(Inputs())
    with pytest.raises(ValueError):
        model.step(Inputs())


def flush(model):
    model.step(Inputs(rs_flush=True))
    for _ in range(4):
        model.step(Inputs())


def sources_after(model, ident):
    """Restores ident in the rename cycle of a group that takes it and returns what r3 and r4 then map to"""
    offer(model, [Slot(True, 0, 0, 6, True, False), Slot(True, 0, 0, 7, True, False), Slot(True, 0, 0, 0, False, True)])
    assert model.state.ckpt_head % 128 == ident
    model.step(Inputs(rs_valid=True, rs_ckpt=ident))
    for _ in range(4):
        model.step(Inputs())
    offer(model, [Slot(True, 3, 4, 0, False, False)])
    out = next_output(model)
    return out[0].psrc1, out[0].psrc2


@pytest.mark.parametrize("same_bank", [True, False])
def test_older_restore_after_rename(same_bank):
    model = MiloPrfModel(128)
    reset(model)

    # L takes 0, or 0 and 1, so that x is 2 or 1; E takes x and maps r3 to p32
    offer(model, [Slot(True, 0, 0, 0, False, True)] * (2 if same_bank else 1))
    next_output(model)
    x = 2 if same_bank else 1
    offer(model, branch_group(1, 3, 4, 3, 0))
    assert next_output(model)[1].ckpt == x
    restore(model, x - 1)

    # Z takes x and maps r4 to p32 as a restore of 0 is requested
    offer(model, branch_group(1, 3, 4, 4, 0))
    model.step(Inputs(rs_valid=True, rs_ckpt=0))
    outputs = model.step(Inputs(rn_out_ready=False))
    assert outputs.rn_out_valid and outputs.rn_out_slots[1].ckpt == x
    for _ in range(4):
        model.step(Inputs())
    assert model.state.ckpt_head == 1

    # x holds E's save in the bank of 0, else Z's
    saved = model.state.checkpoints[x][0]
    assert (saved[3], saved[4]) == ((32, 4) if same_bank else (3, 32))
    if same_bank:
        offer(model, [Slot(True, 0, 0, 0, False, True)])
        next_output(model)
    assert sources_after(model, x) == ((32, 4) if same_bank else (3, 32))


def test_restore_of_held_group_keeps_older_save():
    model = MiloPrfModel(128)
    reset(model)
    offer(model, [Slot(True, 0, 0, 0, False, True)])
    next_output(model)
    offer(model, branch_group(1, 3, 4, 3, 0))
    next_output(model)
    restore(model, 0)

    # G stays at rn_out and is discarded as the restore of its own checkpoint is accepted
    offer(model, branch_group(1, 3, 4, 4, 0))
    model.step(Inputs(rs_valid=True, rs_ckpt=1))
    outputs = model.step(Inputs(rn_out_ready=False))
    assert outputs.rn_out_valid and outputs.rn_out_slots[1].ckpt == 1
    offer(model, [Slot(True, 3, 4, 0, False, False)])
    out = next_output(model)
    assert (out[0].psrc1, out[0].psrc2) == (32, 4)
    restore(model, 1)
    offer(model, [Slot(True, 3, 4, 0, False, False)])
    out = next_output(model)
    assert (out[0].psrc1, out[0].psrc2) == (32, 4)


def test_flush_after_rename_saves():
    model = MiloPrfModel(128)
    reset(model)
    offer(model, [Slot(True, 0, 0, 0, False, True)])
    next_output(model)
    offer(model, branch_group(2, 3, 4, 3, 5))
    next_output(model)
    restore(model, 0)

    # G takes 1 and 2 as a flush is requested
    offer(model, branch_group(2, 3, 4, 4, 6))
    model.step(Inputs(rs_flush=True))
    outputs = model.step(Inputs())
    assert [outputs.rn_out_slots[i].ckpt for i in (1, 3)] == [1, 2]
    assert model.state.ckpt_head == 3 and model.state.in_use_count() == 0
    assert [model.state.checkpoints[ident][0][4] for ident in (1, 2)] == [32, 32]
    assert model.state.checkpoints[2][0][6] == 33

    # rename hands out 3 to 127 and 0, flushing on the way, then 1 again
    while model.state.ckpt_head % 128 != 1:
        if model.state.in_use_count() > 100:
            flush(model)
        branches = 1 if model.state.ckpt_head % 128 == 0 else 2
        offer(model, [Slot(True, 0, 0, 0, False, True)] * branches)
        next_output(model)
    flush(model)
    assert sources_after(model, 1) == (3, 32)


def test_restore_after_core_reset_is_undefined():
    model = MiloPrfModel(128)
    reset(model)
    offer(model, [Slot(True, 0, 0, 1, True, True)])
    next_output(model)
    assert 0 in model.state.checkpoints
    reset(model)
    offer(model, [Slot(True, 0, 0, 2, True, True)])
    model.step(Inputs(rs_valid=True, rs_ckpt=0))
    model.step(Inputs())
    with pytest.raises(ValueError):
        model.step(Inputs())


def test_identification_word():
    model = MiloPrfModel(128)
    reset(model)
    assert model.debug_read(0x110) == (0, 0x4D500020)
    assert model.debug_read(0x111) == (2, 0)
    assert model.debug_read(0x114) == (3, 0)
    model.step(Inputs(rst_n=False))
    assert model.debug_read(0x110) == (2, 0)


@pytest.mark.parametrize("num_pregs", [96, 128])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_ownership(num_pregs, seed):
    renamed, _ = run_random(num_pregs, seed)
    assert renamed > 500
