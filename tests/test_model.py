import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import shaper_model as m  # noqa: E402


def full_queue_config(parent_vm, rate=4096):
    limits = m.QueueLimits(rate, m.inverse_of(rate), 8191, 1024)
    return m.QueueConfig(limits, limits, parent_vm)


def ample_node(parent=0):
    return m.NodeConfig(8192, m.inverse_of(8192), 20000, 1000, parent)


def build(queues, vm_configs, tenant_configs, num_banks=m.NUM_BANKS):
    shaper = m.Shaper(num_banks)
    for queue, config in queues.items():
        shaper.configure_queue(queue, config)
        for direction in m.DIRECTIONS:
            shaper.set_queue_state(queue, direction, 4 * config.limits(direction).burst)
    for direction in m.DIRECTIONS:
        for vm, config in vm_configs.items():
            shaper.configure_vm(vm, direction, config)
            shaper.set_node_state(shaper.vm[direction][vm], 64 * config.burst)
        for tenant, config in tenant_configs.items():
            shaper.configure_tenant(tenant, direction, config)
            shaper.set_node_state(shaper.tenant[direction][tenant], 64 * config.burst)
    return shaper


def run_engines(shaper, queues, units, cycles, direction=m.READ, ready=None):
    """Engines that demand every queue once and re-demand after each grant."""
    waiting = deque_of(queues)
    grants = []
    for _ in range(cycles):
        grant_ready = ready() if ready else (True, True)
        for moved_direction, word, now in shaper.step(grant_ready):
            grants.append((moved_direction, word, now))
            if moved_direction == direction:
                waiting.appendleft(get_queue(word))
        if waiting:
            queue = waiting.popleft()
            shaper.demand(direction, m.demand_word(queue, units(queue)))
    return grants


def deque_of(items):
    from collections import deque
    return deque(items)


def get_queue(word):
    return m.get_field(word, 0, 11)


# Words and packets

def test_word_round_trips():
    assert m.decode_demand(m.demand_word(0x5A3, 64)) == (0x5A3, 64)
    word = m.grant_word(0x105, 7, 0x1FF)
    assert m.get_field(word, 24, 8) == 0xFF and not m.grant_word_problems(word)
    assert m.grant_word_problems(word | (1 << 40)) == ["bits [63:32] not zero"]
    assert m.grant_word_problems(m.grant_word(0x700, 1, 0)) == ["bank out of range"]
    config = m.QueueConfig(m.QueueLimits(1, 2, 3, 4), m.QueueLimits(5, 6, 7, 8), 9)
    assert m.QueueConfig.from_word(config.word()) == config
    assert m.decode_queue_half(m.queue_half_word(-5, 300, 12)) == (-5, 300 % 256, 12)
    assert m.decode_node_state(m.node_state_word(-70000, 5, 0x123, True)) == (-70000, 5, 0x123, True, 1, 0)
    assert m.decode_node_state(m.node_state_word(12, 7, 0x2FF, True, 64)) == (12, 7, 0x2FF, True, 64, 0)
    assert m.node_state_word(0, 0, 0, False, 64) == 63 << 55
    assert m.decode_node_state(m.node_state_word(-1, 9, 0x0fa, True, 64, 6)) == (-1, 9, 0x0fa, True, 64, 6)
    assert m.node_state_word(0, 0, hold_epoch=m.HOLD_EPOCH_LAST) == 7 << 61
    beat = m.request_beat(m.OPCODE_WRITE, m.TARGET_VM_STATE, 0x42, 17, 0xDEAD, lane=1)
    assert m.decode_request(beat) == {"opcode": 2, "target": 4, "tag": 0x42, "lane": 1,
                                      "address": 17, "data": 0xDEAD}


# Buckets

def test_refill_is_independent_of_refresh_times():
    generator = random.Random(1)
    for _ in range(200):
        rate, burst = generator.randrange(0, 500), generator.randrange(4096, 20000)
        start = generator.randrange(-4000, burst)
        debits = sorted(generator.sample(range(1, 400), 10))
        reference = m.Bucket(start, 0, rate, burst)
        refreshed = m.Bucket(start, 0, rate, burst)
        for tick in debits:
            for _ in range(3):
                refreshed.refill(generator.randrange(refreshed.time, tick + 1))
            reference.refill(tick)
            refreshed.refill(tick)
            reference.balance -= 64
            refreshed.balance -= 64
            assert reference.balance == refreshed.balance


def test_wrapped_refill_matches_within_the_range():
    balance, stored = m.refill_wrapped(-200, 250, 300, 10, 5000, 8)
    assert (balance, stored) == (300, 300 % 256)
    # A half left for a whole range reads no elapsed time
    assert m.refill_wrapped(-200, 5, 5 + 256, 10, 5000, 8)[0] == -200


def test_sweep_gap_keeps_the_refill_exact():
    # Queue at 17 bytes per tick with a burst of 4,148 bytes, written as 86 bytes at tick 40
    rate, burst, start = 17, 4148, 40
    round_ticks = 256 * m.SWEEP_INTERVAL >> m.QUEUE_TICK_SHIFT
    longest_gap = 114688 >> m.QUEUE_TICK_SHIFT
    exact = m.Bucket(86, start, rate, burst)
    # Refreshed once per round, or after the schedule's longest gap, the stored word gives the exact value
    balance, stored = 86, start
    for tick in (start + round_ticks, start + 2 * round_ticks):
        balance, stored = m.refill_wrapped(balance, stored, tick, rate, burst, 8)
        assert balance == exact.level_at(tick)
    assert m.refill_wrapped(86, start, start + longest_gap, rate, burst, 8)[0] == exact.level_at(start + longest_gap)
    # A refresh lost for one round leaves 256 ticks, which read as none
    assert m.refill_wrapped(86, start, start + 2 * round_ticks, rate, burst, 8) == (86, start)
    assert exact.level_at(start + 2 * round_ticks) == burst


# Grant rules

@pytest.mark.parametrize("q, v, t, granted", [
    (4096, 4096, 4096, True),
    (100, 4096, 4096, True),        # queue borrows from a VM with spare
    (100, 100, 4096, False),        # no borrowing from a VM without spare
    (4096, 100, 4096, True),        # VM borrows within its ceiling
    (4096, -3100, 4096, False),     # beyond the VM ceiling
    (4096, 4096, 1023, False),      # the tenant is hard
    (-4000, 4096, 4096, False),     # beyond the queue ceiling
])
def test_token_rules(q, v, t, granted):
    assert m.token_rules(1024, q, v, t, 4096, 4096).granted == granted


def test_level_wait_returns_at_the_first_boundary_after_the_refill():
    # 2,001 bytes short at 1,000 bytes per tick need 3 ticks; the inverse 262 gave 1 tick and a refusal
    assert m.level_wait(2001, 1000, 0, 1) == 3
    assert m.level_wait(2000, 1000, 0, 1) == 2
    # Ticks already gone in the slot count, and a refill tick just before the slot counts as -1
    assert [m.level_wait(4000, 1000, position, 2) for position in (-1, 0, 1)] == [2, 2, 3]
    assert m.level_wait(60, 17, 6, 8) == 2 and m.level_wait(60, 17, 3, 8) == 1
    assert m.level_wait(0, 5000, 7, 8) == 1 and m.level_wait(-300, 5000, -1, 8) == 1
    assert m.level_wait(100000, 17, 0, 1) == 7
    assert m.wait_slots([(2001, 1000, 0, 1), (60, 17, 6, 8)]) == 3


def test_level_wait_is_exact():
    generator = random.Random(5)
    for _ in range(20000):
        slot_shift = generator.randrange(5)
        slot_ticks = generator.choice([1, 8]) << slot_shift
        rate = generator.randrange(17, 70000)
        position = generator.randrange(-1, slot_ticks)
        deficit = generator.choice([generator.randrange(-5000, 5000), generator.randrange(1, 9 * rate * slot_ticks)])
        wait = m.level_wait(deficit, rate, position, slot_ticks)
        # The closed form of the wait, one step per slot boundary that the deficit outlasts
        steps = sum(deficit + position * rate > (k + 1) * slot_ticks * rate for k in range(6))
        assert wait == 1 + steps, (deficit, rate, position, slot_ticks)
        # Paid at the boundary it returns at, and not at the one before, short of the cap
        if wait < 7:
            assert rate * (wait * slot_ticks - position) >= deficit
        if wait > 1:
            assert rate * ((wait - 1) * slot_ticks - position) < deficit


def test_positions_come_from_the_refill_ticks_and_the_slot_of_s12():
    slot = 1 << (m.QUEUE_TICK_SHIFT + 1)
    # Early in a slot at slot_shift 1: both refill ticks are the slot's first
    assert m.slot_positions(8 * slot, 1) == (0, 0, 2, 16)
    # In the second queue tick of the slot
    assert m.slot_positions(8 * slot + 700, 1) == (1, 11, 2, 16)
    # S12 in the next slot while S3 and S9 are still in this one
    assert m.slot_positions(9 * slot - 10, 1) == (-1, -1, 2, 16)
    assert m.slot_positions(9 * slot - 13, 1) == (1, 15, 2, 16)
    # A queue 4,000 bytes short at 1,000 bytes per tick: 4 ticks, so 2 slots at the slot's start, 3 a tick
    # later, and 2 again when S12 falls in the next slot
    for s0, expected in ((8 * slot, 2), (8 * slot + 600, 3), (9 * slot - 10, 2)):
        queue_bucket, vm, tenant = fresh_levels(8192)
        queue_bucket = m.Bucket(96, m.queue_tick(s0 + m.QUEUE_REFILL_OFFSET), 1000, 8192)
        verdict, wait = m.decide(1, 4096, queue_bucket, vm, tenant, s0, 1)
        assert not verdict.queue_pass and wait == expected
        # The queue can pay at the slot boundary that it returns at
        returned = (m.slot_of(s0 + m.WRITEBACK_LATENCY, 1) + wait) % 8
        boundary = ((s0 + m.WRITEBACK_LATENCY) // slot + wait) * slot
        assert returned == m.slot_of(boundary, 1)
        assert queue_bucket.level_at(m.queue_tick(boundary)) >= 4096
        assert queue_bucket.level_at(m.queue_tick(boundary - slot)) < 4096


def test_rate_zero_waits_seven_slots():
    for slot_ticks in (1, 2, 8, 16, 128):
        assert m.level_wait(0, 0, 0, slot_ticks) == 7
        assert m.level_wait(4096, 0, -1, slot_ticks) == 7
    # A queue whose configuration is zero, refused at its own level
    queue_bucket, vm, tenant = fresh_levels(8192)
    verdict, wait = m.decide(2, 64, m.Bucket(0, 0, 0, 0, 0), vm, tenant, 0, 1)
    assert not verdict.queue_pass and wait == 7
    # A paused tenant that refuses only for a hold, since 2,000 bytes pay 64 but not 64 + 4,096
    queue_bucket, vm, tenant = held_levels(0, 2000, 3, 64)
    verdict, wait = m.decide(8, 64, queue_bucket, vm, tenant, 0, 1)
    assert verdict.tenant_pass and verdict.tenant_hold and wait == 7


def test_hold_rule_reserves_a_tenant():
    queue_bucket, vm, tenant = fresh_levels(1000)
    verdict, wait = m.decide(7, 4096, queue_bucket, vm, tenant, 0, 0)
    assert not verdict.granted and wait >= 1 and tenant.hold_valid and tenant.hold_queue == 7
    verdict, _ = m.decide(8, 64, m.Bucket(8192, 0, 0, 8192), vm, tenant, 10, 0)
    assert verdict.tenant_pass and verdict.tenant_hold and not verdict.granted
    tenant.bucket.balance = 5000
    verdict, _ = m.decide(7, 4096, queue_bucket, vm, tenant, 20, 0)
    assert verdict.granted and not tenant.hold_valid


def fresh_levels(tenant_balance):
    queue_bucket = m.Bucket(8192, 0, 0, 8192, 0)
    vm = m.Node(m.Bucket(8192, 0, 0, 8192, 0))
    tenant = m.Node(m.Bucket(tenant_balance, 0, 256, 8192, 0))
    return queue_bucket, vm, tenant


def test_a_longer_demand_that_the_node_can_pay_is_granted():
    # The tenant holds for queue 3's 64 bytes and has 8,000 bytes: queue 9's 4 KiB goes through and the
    # hold stays with queue 3
    queue_bucket, vm, tenant = fresh_levels(0)
    m.decide(3, 64, queue_bucket, vm, tenant, 0, 0)
    assert tenant.hold_valid and (tenant.hold_queue, tenant.hold_units) == (3, 1)
    tenant.bucket.balance = 8000
    verdict, wait = m.decide(9, 4096, m.Bucket(8192, 0, 0, 8192), vm, tenant, 10, 0, pace_count=31)
    assert verdict.granted and wait == 0 and not verdict.tenant_hold and not verdict.tenant_took_hold
    assert tenant.bucket.balance == 8000 - 4096 and (tenant.hold_valid, tenant.hold_queue) == (True, 3)
    verdict, _ = m.decide(3, 64, queue_bucket, vm, tenant, 20, 0)
    assert verdict.granted and not tenant.hold_valid
    # A VM passes a longer demand from its floor: 100 bytes with a 4,096-byte ceiling pay 4 KiB
    queue_bucket, vm, tenant = fresh_levels(8192)
    vm.bucket = m.Bucket(100, 0, 64, 8192, 4096)
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 3, 2
    verdict, _ = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0)
    assert verdict.granted and vm.bucket.balance == 100 - 4096 and vm.hold_queue == 3


def test_longer_demand_takes_the_hold_over_when_the_node_cannot_pay():
    queue_bucket, vm, tenant = fresh_levels(0)
    m.decide(3, 64, queue_bucket, vm, tenant, 0, 0)
    tenant.bucket.balance = 2000
    verdict, wait = m.decide(9, 4096, m.Bucket(8192, 0, 0, 8192), vm, tenant, 10, 0, pace_count=31)
    # Refused and now the holder, with its own 2,096 bytes at 256 bytes per tick: 9 ticks, 2 slots
    assert not verdict.tenant_pass and verdict.tenant_hold and verdict.tenant_took_hold and not verdict.paced
    assert wait == 2 and (tenant.hold_queue, tenant.hold_units) == (9, 64)
    verdict, _ = m.decide(3, 64, queue_bucket, vm, tenant, 20, 0)
    assert verdict.tenant_hold and not verdict.granted and tenant.hold_queue == 9
    tenant.bucket.balance = 4200
    verdict, _ = m.decide(9, 4096, m.Bucket(8192, 0, 0, 8192), vm, tenant, 30, 0)
    assert verdict.granted and not tenant.hold_valid


def test_equal_or_shorter_demand_leaves_the_hold():
    # Refused while the tenant cannot pay the candidate and the held 512 bytes together
    for units in (1, 8):
        for balance in (0, 64 * units, 64 * units + 511):
            queue_bucket, vm, tenant = fresh_levels(0)
            m.decide(3, 512, queue_bucket, vm, tenant, 0, 0)
            assert (tenant.hold_queue, tenant.hold_units) == (3, 8)
            tenant.bucket.balance = balance
            verdict, _ = m.decide(4, 64 * units, m.Bucket(8192, 0, 0, 8192), vm, tenant, 10, 0)
            assert verdict.tenant_hold and not verdict.granted and verdict.paced
            assert (tenant.hold_queue, tenant.hold_units) == (3, 8)


def test_take_over_needs_the_queue_and_a_free_other_node():
    # The queue level refuses the longer demand, so the shorter holder keeps the tenant
    queue_bucket, vm, tenant = fresh_levels(0)
    m.decide(3, 64, queue_bucket, vm, tenant, 0, 0)
    verdict, _ = m.decide(9, 4096, m.Bucket(100, 0, 0, 8192), vm, tenant, 10, 0)
    assert not verdict.queue_pass and (tenant.hold_queue, tenant.hold_units) == (3, 1)
    # A VM that holds for a queue other than the tenant's holder blocks the tenant's take-over too. One
    # byte short of both 4 KiB demands, it refuses for the hold.
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 5, 64
    vm.bucket.balance = 8191
    verdict, _ = m.decide(9, 4096, m.Bucket(8192, 0, 0, 8192), vm, tenant, 20, 0)
    assert verdict.vm_hold and (tenant.hold_queue, tenant.hold_units) == (3, 1)
    # The VM itself, short of tokens, takes a longer demand over from its holder
    vm.hold_units = 2
    vm.bucket.balance = 1000
    tenant.hold_valid = False
    tenant.bucket.balance = 8000
    verdict, _ = m.decide(9, 4096, m.Bucket(8192, 0, 0, 8192), vm, tenant, 30, 0)
    assert verdict.vm_hold and verdict.vm_took_hold and not verdict.granted
    assert (vm.hold_queue, vm.hold_units) == (9, 64) and not tenant.hold_valid
    # A tenant short of tokens does not block the VM's take-over, and takes no hold while the VM
    # refuses the candidate for a hold
    queue_bucket, vm, tenant = fresh_levels(0)
    vm.bucket.balance = 1000
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 5, 2
    verdict, _ = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0)
    assert not verdict.tenant_pass and verdict.vm_took_hold and not verdict.tenant_took_hold
    assert (vm.hold_queue, vm.hold_units) == (9, 64) and not tenant.hold_valid
    # A VM that can pay the longer demand does not refuse it, so the short tenant takes its free hold
    # and the VM keeps its holder
    queue_bucket, vm, tenant = fresh_levels(0)
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 5, 2
    verdict, wait = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0, pace_count=31)
    assert not verdict.vm_hold and not verdict.vm_took_hold and verdict.tenant_took_hold and not verdict.paced
    assert (vm.hold_queue, vm.hold_units, tenant.hold_queue) == (5, 2, 9)
    # 4,096 bytes at 256 bytes per tick are 16 ticks, 2 slots; the VM adds nothing
    assert wait == 2


def equal_levels(balance, hold=None):
    """A VM and a tenant with the same rate, burst and balance, and no ceiling."""
    queue_bucket = m.Bucket(8192, 0, 0, 8192, 0)
    nodes = [m.Node(m.Bucket(balance, 0, 256, 6400, 0)) for _ in range(2)]
    if hold is not None:
        for node in nodes:
            node.hold_valid, node.hold_queue, node.hold_units = True, *hold
    return queue_bucket, *nodes


def test_both_nodes_short_take_both_holds():
    queue_bucket, vm, tenant = equal_levels(1000)
    verdict, wait = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0, pace_count=31)
    assert not verdict.vm_pass and not verdict.tenant_pass
    assert verdict.vm_took_hold and verdict.tenant_took_hold and not verdict.paced
    assert (vm.hold_queue, vm.hold_units, tenant.hold_queue, tenant.hold_units) == (9, 64, 9, 64)
    # 3,096 bytes at 256 bytes per tick are 13 ticks: the holder keeps its exact two slots
    assert wait == 2
    # Every other queue is refused at both nodes, paced once and owing both demands
    verdict, wait = m.decide(4, 64, m.Bucket(8192, 0, 0, 8192), vm, tenant, 10, 0, pace_count=8)
    assert verdict.vm_hold and verdict.tenant_hold and verdict.paced and not verdict.granted
    assert wait == 3 and (vm.hold_queue, tenant.hold_queue) == (9, 9)
    # The holder is granted once both can pay, and lets both go
    vm.bucket.balance = tenant.bucket.balance = 4096
    verdict, _ = m.decide(9, 4096, queue_bucket, vm, tenant, 20, 0)
    assert verdict.granted and not vm.hold_valid and not tenant.hold_valid


def test_longer_demand_takes_a_joint_hold_over():
    # Both nodes hold for queue 3's 64 bytes and have 1,000 bytes. Queue 9 takes both holds over in one
    # decision and is still refused, with its own deficit and no pacing.
    queue_bucket, vm, tenant = equal_levels(1000, hold=(3, 1))
    verdict, wait = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0, pace_count=31)
    assert not verdict.vm_pass and not verdict.tenant_pass and verdict.vm_hold and verdict.tenant_hold
    assert not verdict.granted and verdict.vm_took_hold and verdict.tenant_took_hold and not verdict.paced
    assert (vm.hold_queue, vm.hold_units, tenant.hold_queue, tenant.hold_units) == (9, 64, 9, 64)
    assert wait == 2
    # The old holder is now refused at both nodes, and queue 9 is granted at its return
    verdict, _ = m.decide(3, 64, m.Bucket(8192, 0, 0, 8192), vm, tenant, 10, 0)
    assert verdict.vm_hold and verdict.tenant_hold and verdict.paced and not verdict.granted
    vm.bucket.balance = tenant.bucket.balance = 4096
    verdict, _ = m.decide(9, 4096, queue_bucket, vm, tenant, 20, 0)
    assert verdict.granted and not vm.hold_valid and not tenant.hold_valid
    # Both nodes able to pay let the longer demand through and keep their holder
    queue_bucket, vm, tenant = equal_levels(6400, hold=(3, 1))
    verdict, wait = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0)
    assert verdict.granted and not (verdict.vm_took_hold or verdict.tenant_took_hold)
    assert (vm.hold_queue, tenant.hold_queue) == (3, 3)


def test_joint_take_over_needs_a_demand_longer_than_both_held_ones():
    def attempt(units, vm_hold, tenant_hold, queue_balance=8192):
        queue_bucket, vm, tenant = equal_levels(1000)
        vm.hold_valid, vm.hold_queue, vm.hold_units = True, *vm_hold
        tenant.hold_valid, tenant.hold_queue, tenant.hold_units = True, *tenant_hold
        verdict, _ = m.decide(9, 64 * units, m.Bucket(queue_balance, 0, 8192, 8192), vm, tenant, 0, 0)
        assert not verdict.granted
        return verdict, (vm.hold_queue, vm.hold_units), (tenant.hold_queue, tenant.hold_units)

    # One holder or two, at least as long as the candidate at one node: that node refuses for its hold and
    # blocks the other's take-over
    for holds in (((3, 64), (3, 1)), ((3, 1), (3, 64)), ((3, 64), (4, 1)), ((3, 1), (4, 64)), ((3, 32), (4, 8))):
        verdict, vm_hold, tenant_hold = attempt(32, *holds)
        assert verdict.vm_hold and verdict.tenant_hold and verdict.paced
        assert not (verdict.vm_took_hold or verdict.tenant_took_hold)
        assert (vm_hold, tenant_hold) == holds
    # Shorter holders, one or two, but the queue level refuses
    for holds in (((3, 1), (3, 1)), ((3, 1), (4, 2))):
        verdict, vm_hold, tenant_hold = attempt(64, *holds, queue_balance=0)
        assert not verdict.queue_pass and not (verdict.vm_took_hold or verdict.tenant_took_hold)
        assert (vm_hold, tenant_hold) == holds


def test_a_longer_demand_takes_two_holders_over_together():
    # The VM holds for queue 3's 64 bytes and the tenant for queue 4's 128, each with 1,000 bytes. Each
    # node refuses queue 9's 4 KiB for its own hold, so neither could be taken alone. Both are taken in
    # one decision, not paced, and queue 9 waits for its own 3,096 bytes: 13 ticks at 256 bytes, 2 slots.
    queue_bucket, vm, tenant = equal_levels(1000)
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 3, 1
    tenant.hold_valid, tenant.hold_queue, tenant.hold_units = True, 4, 2
    verdict, wait = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0, pace_count=31)
    assert not verdict.vm_pass and not verdict.tenant_pass and verdict.vm_hold and verdict.tenant_hold
    assert verdict.vm_took_hold and verdict.tenant_took_hold and not verdict.paced and not verdict.granted
    assert (vm.hold_queue, vm.hold_units, tenant.hold_queue, tenant.hold_units) == (9, 64, 9, 64)
    assert wait == 2
    # The old holders are now refused for the holds at both nodes, and queue 9 is paid at its return
    for holder, length in ((3, 64), (4, 128)):
        verdict, _ = m.decide(holder, length, m.Bucket(8192, 0, 0, 8192), vm, tenant, 10, 0)
        assert verdict.vm_hold and verdict.tenant_hold and verdict.paced and not verdict.granted
        assert (vm.hold_queue, tenant.hold_queue) == (9, 9)
    vm.bucket.balance = tenant.bucket.balance = 4096
    verdict, _ = m.decide(9, 4096, queue_bucket, vm, tenant, 20, 0)
    assert verdict.granted and not vm.hold_valid and not tenant.hold_valid

    # Two holders of the full 64 units are not taken by another 64-unit demand
    queue_bucket, vm, tenant = equal_levels(1000)
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 3, 64
    tenant.hold_valid, tenant.hold_queue, tenant.hold_units = True, 4, 64
    verdict, _ = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0)
    assert verdict.paced and not (verdict.vm_took_hold or verdict.tenant_took_hold)
    assert (vm.hold_queue, tenant.hold_queue) == (3, 4)

    # A node that can pay the longer demand is not taken and keeps its holder; the other is taken alone
    queue_bucket, vm, tenant = equal_levels(1000)
    vm.bucket.balance = 6400
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 3, 1
    tenant.hold_valid, tenant.hold_queue, tenant.hold_units = True, 4, 2
    verdict, wait = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0, pace_count=31)
    assert verdict.vm_pass and not verdict.vm_hold and not verdict.vm_took_hold
    assert verdict.tenant_took_hold and not verdict.paced and wait == 2
    assert (vm.hold_queue, tenant.hold_queue) == (3, 9)


def test_a_candidate_refused_for_a_hold_takes_no_other_node():
    # The tenant holds for a longer demand; the VM, short and free, stays free
    queue_bucket, vm, tenant = equal_levels(0)
    tenant.hold_valid, tenant.hold_queue, tenant.hold_units = True, 5, 64
    verdict, _ = m.decide(9, 64, queue_bucket, vm, tenant, 0, 0)
    assert not verdict.vm_pass and verdict.tenant_hold and not vm.hold_valid
    # A queue refused at its own level takes neither
    queue_bucket, vm, tenant = equal_levels(0)
    verdict, _ = m.decide(9, 4096, m.Bucket(0, 0, 4096, 8192), vm, tenant, 0, 0)
    assert not verdict.queue_pass and not vm.hold_valid and not tenant.hold_valid and not verdict.paced


def test_holder_retakes_its_hold_when_refused_again():
    queue_bucket, vm, tenant = fresh_levels(0)
    m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0)
    tenant.bucket.balance = 2000
    verdict, _ = m.decide(9, 4096, queue_bucket, vm, tenant, 10, 0)
    assert not verdict.tenant_pass and (tenant.hold_valid, tenant.hold_queue, tenant.hold_units) == (True, 9, 64)


# Shorter demands paid through a hold

def test_a_tenant_that_holds_pays_a_shorter_demand_that_leaves_the_held_one():
    # The tenant holds for queue 3's 4 KiB. Queue 9's 128 bytes go through from 128 + 4,096 bytes, the hold
    # stays with queue 3, and queue 3 is then paid from what is left.
    for balance in (4224, 6000):
        queue_bucket, vm, tenant = fresh_levels(0)
        verdict, _ = m.decide(3, 4096, queue_bucket, vm, tenant, 0, 0)
        assert verdict.tenant_took_hold and (tenant.hold_queue, tenant.hold_units) == (3, 64)
        tenant.bucket.balance = balance
        verdict, wait = m.decide(9, 128, m.Bucket(8192, 0, 0, 8192), vm, tenant, 10, 0, pace_count=31)
        assert verdict.granted and wait == 0
        assert not (verdict.tenant_hold or verdict.tenant_took_hold or verdict.paced)
        assert tenant.bucket.balance == balance - 128
        assert (tenant.hold_valid, tenant.hold_queue, tenant.hold_units) == (True, 3, 64)
        verdict, _ = m.decide(3, 4096, queue_bucket, vm, tenant, 20, 0)
        assert verdict.granted and not tenant.hold_valid and tenant.bucket.balance == balance - 128 - 4096


def vm_holding_for(balance):
    """Levels under a VM at 64 bytes per node tick with a 1,024-byte ceiling that holds for queue 5's 4 KiB."""
    queue_bucket = m.Bucket(8192, 0, 0, 8192, 0)
    vm = m.Node(m.Bucket(balance, 0, 64, 8192, 1024), hold_valid=True, hold_queue=5, hold_units=64)
    tenant = m.Node(m.Bucket(8192, 0, 8192, 8192, 0))
    return queue_bucket, vm, tenant


def test_a_vm_that_holds_counts_its_ceiling_once_for_both_demands():
    # A VM with a 1,024-byte ceiling holds for queue 5's 4 KiB. Queue 9's 128 bytes pass from 128 + 4,096 -
    # 1,024 = 3,200 bytes and not from 3,199, and queue 5 is then paid down to the floor.
    queue_bucket, vm, tenant = vm_holding_for(3200)
    verdict, wait = m.decide(9, 128, queue_bucket, vm, tenant, 0, 0, pace_count=31)
    assert verdict.granted and wait == 0 and not (verdict.vm_hold or verdict.vm_took_hold or verdict.paced)
    assert vm.bucket.balance == 3072 and (vm.hold_valid, vm.hold_queue, vm.hold_units) == (True, 5, 64)
    verdict, _ = m.decide(5, 4096, queue_bucket, vm, tenant, 10, 0)
    assert verdict.granted and not vm.hold_valid and vm.bucket.balance == -1024

    queue_bucket, vm, tenant = vm_holding_for(3199)
    verdict, wait = m.decide(9, 128, queue_bucket, vm, tenant, 0, 0)
    assert verdict.vm_pass and verdict.vm_hold and verdict.paced and not verdict.granted
    assert not verdict.vm_took_hold and (vm.hold_valid, vm.hold_queue, vm.hold_units) == (True, 5, 64)
    assert vm.bucket.balance == 3199 and wait == 1

    # The balance is the one refilled to the decision's node tick: 3,100 bytes at 64 bytes per tick reach the
    # bound in tick 2 and not in tick 1
    for tick, granted in ((1, False), (2, True)):
        queue_bucket, vm, tenant = vm_holding_for(3100)
        verdict, _ = m.decide(9, 128, queue_bucket, vm, tenant, 64 * tick - m.DECISION_LATENCY, 0)
        assert verdict.granted == granted and verdict.vm_hold != granted and vm.hold_queue == 5


def test_joint_holders_pay_a_shorter_demand_only_when_both_can():
    # VM and tenant hold for queue 3's 4 KiB, and queue 9 asks for 128 bytes
    queue_bucket, vm, tenant = equal_levels(4224, hold=(3, 64))
    verdict, wait = m.decide(9, 128, m.Bucket(8192, 0, 0, 8192), vm, tenant, 0, 0, pace_count=31)
    assert verdict.granted and wait == 0 and not (verdict.vm_hold or verdict.tenant_hold or verdict.paced)
    assert vm.hold_valid and tenant.hold_valid and (vm.hold_queue, tenant.hold_queue) == (3, 3)
    assert vm.bucket.balance == tenant.bucket.balance == 4096
    verdict, _ = m.decide(3, 4096, queue_bucket, vm, tenant, 10, 0)
    assert verdict.granted and not vm.hold_valid and not tenant.hold_valid

    # A tenant a byte short refuses for the hold alone. A VM a byte short refuses at both nodes, since the
    # tenant asks the same VM to keep the tenant's held 4 KiB too. The joint hold stays with queue 3.
    for short in ("vm", "tenant"):
        queue_bucket, vm, tenant = equal_levels(4224, hold=(3, 64))
        {"vm": vm, "tenant": tenant}[short].bucket.balance = 4223
        verdict, wait = m.decide(9, 128, m.Bucket(8192, 0, 0, 8192), vm, tenant, 0, 0)
        assert (verdict.vm_hold, verdict.tenant_hold) == (short == "vm", True)
        assert not verdict.granted and verdict.paced and not (verdict.vm_took_hold or verdict.tenant_took_hold)
        assert vm.hold_valid and tenant.hold_valid and (vm.hold_queue, tenant.hold_queue) == (3, 3)
        assert wait == 1

    # A VM with a ceiling beside the tenant: 3,200 and 4,224 bytes pay
    queue_bucket, vm, tenant = equal_levels(4224, hold=(3, 64))
    vm.bucket.balance, vm.bucket.ceiling = 3200, 1024
    verdict, _ = m.decide(9, 128, m.Bucket(8192, 0, 0, 8192), vm, tenant, 0, 0)
    assert verdict.granted and (vm.hold_queue, tenant.hold_queue) == (3, 3)
    verdict, _ = m.decide(3, 4096, queue_bucket, vm, tenant, 10, 0)
    assert verdict.granted and (vm.bucket.balance, tenant.bucket.balance) == (-1024, 0)


def test_a_shorter_demand_below_the_bound_is_refused_with_the_held_deficit():
    # VM at 64 bytes per node tick with a 1,024-byte ceiling holds for 4 KiB, so 128 bytes pass from 3,200.
    # Below that the VM refuses for the hold, paced, owing 3,200 less its balance: from 1,000 bytes that is
    # 2,200 bytes, 35 ticks and 5 slots of 8 (not the 7 slots of 3,224 bytes, nor the 1 of its own demand).
    bound = 128 + 4096 - 1024
    for balance in (1000, 2000, bound - 64, bound - 1, bound, bound + 1, 6000):
        queue_bucket, vm, tenant = vm_holding_for(balance)
        verdict, wait = m.decide(9, 128, queue_bucket, vm, tenant, 0, 0)
        assert verdict.vm_pass and not verdict.vm_took_hold and vm.hold_queue == 5
        if balance >= bound:
            assert verdict.granted and not verdict.vm_hold and wait == 0, balance
        else:
            assert verdict.vm_hold and verdict.paced and not verdict.granted, balance
            assert wait == m.level_wait(bound - balance, 64, 0, 8), balance
    queue_bucket, vm, tenant = vm_holding_for(1000)
    assert m.decide(9, 128, queue_bucket, vm, tenant, 0, 0)[1] == 5

    # A tenant at 32 bytes per tick: 224 bytes short is one slot, 1,224 bytes five
    for balance, expected in ((4000, 1), (3000, 5)):
        queue_bucket, vm, tenant = held_levels(32, balance, 3, 64)
        verdict, wait = m.decide(8, 128, queue_bucket, vm, tenant, 0, 0)
        assert verdict.tenant_pass and verdict.tenant_hold and verdict.paced and wait == expected

    # A tenant whose burst is below both demands never pays the candidate while the hold stands
    queue_bucket, vm, tenant = held_levels(32, 8000, 3, 64)
    tenant.bucket.burst = 4200
    verdict, wait = m.decide(8, 128, queue_bucket, vm, tenant, 0, 0)
    assert verdict.tenant_hold and not verdict.granted and tenant.bucket.balance == 4200 and wait == 1


@pytest.mark.parametrize("rate, paid_at_least", [(256, 0), (1000, 10)])
def test_the_hold_still_saves_up_for_a_large_demand_among_small_ones(rate, paid_at_least):
    # The starvation case at slot_shift 0: one queue of 4 KiB demands and a hundred of 64 bytes under a
    # tenant at its least burst, at 256 bytes per node tick (32 units a slot) and at 1,000. Small demands
    # are paid through the hold only from 64 + 4,096 bytes, so the tenant keeps 4 KiB for the holder and
    # the large demand is granted within 6 slots each time. At 1,000 bytes per tick the small ones do get
    # paid through the hold.
    tenant_config = m.NodeConfig(rate, m.inverse_of(rate), least_units(rate, 0))
    large = m.queue_id(0, 0)
    queues = {large: full_queue_config(1)}
    queues.update({m.queue_id(1 + index % 2, 1 + index // 2): full_queue_config(2) for index in range(100)})
    shaper = build(queues, {1: ample_node(5), 2: ample_node(5)}, {5: tenant_config})
    shaper.slot_shift = 0
    tenant = shaper.tenant[m.READ][5]
    tenant.bucket.balance = 0
    paid_through_hold = []
    decide = shaper._decide

    def watched(candidate):
        held = tenant.hold_valid and tenant.hold_queue == large
        verdict, wait = decide(candidate)
        if held and verdict.granted and candidate.queue != large:
            paid_through_hold.append(tenant.bucket.balance)
        return verdict, wait

    shaper._decide = watched
    grants = run_engines(shaper, list(queues), lambda queue: 64 if queue == large else 1, 12000)
    large_moves = [now for _, word, now in grants if get_queue(word) == large]
    assert len(large_moves) >= 10
    assert all(later - earlier <= 6 * 512 for earlier, later in zip([0] + large_moves, large_moves))
    assert len(paid_through_hold) >= paid_at_least and min(paid_through_hold, default=4096) >= 4096


def test_the_fault_case_no_longer_caps_the_tenant():
    # Read lane at slot_shift 1. Tenant 1 at 256 bytes per node tick with a burst of 132 units (8,448 bytes)
    # holds for queue 0x0fa's 64 units with 7,680 bytes. Twenty-three fresh 2-unit demands of VM 1 decide
    # over the next nine node ticks, and 0x0fa in the tenth. Release 2.3 refused all 23 for the hold and
    # the tenant lost six ticks of refill (1,536 bytes) at its burst. VM 1 is ample, so it keeps the
    # tenant's held 4 KiB beside each candidate: each is now paid at once, the tenant never reaches its
    # burst, and 0x0fa is still paid.
    tenant_config = m.NodeConfig(256, m.inverse_of(256), 132)
    assert m.node_limits_pass(tenant_config, 1)
    start = 64 * 100 - m.DECISION_LATENCY
    first_tick = m.node_tick(start + m.DECISION_LATENCY)
    tenant = m.Node(m.Bucket(7680, first_tick, 256, 64 * 132, 0), hold_valid=True, hold_queue=0x0fa, hold_units=64)
    vm = m.Node(m.Bucket(1 << 20, 0, 0, 1 << 20, 0), parent=1)
    refused = []
    refill_lost = 0

    def decide_at(s0, queue, length_bytes):
        nonlocal refill_lost
        bucket = tenant.bucket
        refill = bucket.balance + bucket.rate * (m.node_tick(s0 + m.DECISION_LATENCY) - bucket.time)
        refill_lost += max(0, refill - bucket.burst)
        return m.decide(queue, length_bytes, m.Bucket(8192, 0, 0, 8192), vm, tenant, s0, 1)

    for index in range(23):
        queue = m.queue_id(1 + index % 2, 0x10 + index)
        verdict, _ = decide_at(start + 25 * index, queue, 128)
        if not verdict.granted:
            refused.append(queue)
    verdict, _ = decide_at(start + 9 * 64, 0x0fa, 4096)
    assert (len(refused), refill_lost) == (0, 0)
    assert verdict.granted and not tenant.hold_valid
    assert tenant.bucket.balance == 7680 + 9 * 256 - 23 * 128 - 4096
    assert vm.bucket.balance == (1 << 20) - 23 * 128 - 4096


# A tenant's hold and the candidate's VM

def tenant_holding_for(tenant_balance, vm_balance, vm_ceiling=1024):
    """Tenant at 256 bytes per node tick holding for queue 5's 4 KiB, over a free VM at 64 bytes per tick."""
    queue_bucket = m.Bucket(8192, 0, 0, 8192, 0)
    vm = m.Node(m.Bucket(vm_balance, 0, 64, 8192, vm_ceiling))
    tenant = m.Node(m.Bucket(tenant_balance, 0, 256, 8448, 0), hold_valid=True, hold_queue=5, hold_units=64)
    return queue_bucket, vm, tenant


def test_a_tenant_pays_through_its_hold_only_where_the_vm_keeps_the_held_demand():
    # 128 bytes against a tenant holding for 4 KiB with 4,224 bytes, under a VM with a 1,024-byte ceiling.
    # The VM must keep 128 + 4,096 - 1,024 = 3,200 bytes: from 3,200 the candidate is paid and the tenant
    # keeps its holder, and from 3,199 the tenant refuses it for the hold, paced, while both nodes pass on
    # tokens. The VM takes no hold, and the tenant owes nothing of its own, so the wait is the pace floor.
    queue_bucket, vm, tenant = tenant_holding_for(4224, 3200)
    verdict, wait = m.decide(9, 128, queue_bucket, vm, tenant, 0, 0, pace_count=31)
    assert verdict.granted and wait == 0 and not (verdict.tenant_hold or verdict.vm_hold or verdict.paced)
    assert (vm.bucket.balance, tenant.bucket.balance) == (3072, 4096)
    assert (tenant.hold_valid, tenant.hold_queue, tenant.hold_units) == (True, 5, 64) and not vm.hold_valid
    verdict, _ = m.decide(5, 4096, queue_bucket, vm, tenant, 10, 0)
    assert verdict.granted and not tenant.hold_valid and (vm.bucket.balance, tenant.bucket.balance) == (-1024, 0)

    for pace_count, expected in ((0, 1), (12, 4)):
        queue_bucket, vm, tenant = tenant_holding_for(4224, 3199)
        verdict, wait = m.decide(9, 128, queue_bucket, vm, tenant, 0, 0, pace_count=pace_count)
        assert verdict.vm_pass and verdict.tenant_pass and verdict.tenant_hold and not verdict.vm_hold
        assert verdict.paced and not verdict.granted and wait == expected
        assert not (verdict.vm_took_hold or verdict.tenant_took_hold or vm.hold_valid)
        assert (vm.bucket.balance, tenant.bucket.balance, tenant.hold_queue) == (3199, 4224, 5)

    # The tenant's own bound is unchanged: at 4,223 bytes it refuses whatever the VM has
    queue_bucket, vm, tenant = tenant_holding_for(4223, 8192)
    verdict, _ = m.decide(9, 128, queue_bucket, vm, tenant, 0, 0)
    assert verdict.tenant_hold and not verdict.vm_hold and not verdict.granted

    # The VM's balance is the one refilled to the decision's node tick: 3,100 bytes at 64 bytes per tick
    # reach 3,200 in tick 2 and not in tick 1
    for tick, granted in ((1, False), (2, True)):
        queue_bucket, vm, tenant = tenant_holding_for(4224, 3100)
        verdict, _ = m.decide(9, 128, queue_bucket, vm, tenant, 64 * tick - m.DECISION_LATENCY, 0)
        assert verdict.granted == granted and verdict.tenant_hold != granted and tenant.hold_queue == 5


def test_the_tenant_asks_the_vm_for_the_tenants_held_demand():
    # The VM holds for queue 6's 2 units and the tenant for queue 5's 64. With 3,199 bytes the VM pays
    # 128 bytes beside its own 128 held bytes, but not beside the tenant's 4 KiB, so the tenant refuses
    queue_bucket, vm, tenant = tenant_holding_for(8448, 3199)
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 6, 2
    verdict, _ = m.decide(9, 128, queue_bucket, vm, tenant, 0, 0)
    assert not verdict.vm_hold and verdict.tenant_hold and verdict.paced and not verdict.granted
    assert (vm.hold_queue, vm.hold_units, tenant.hold_queue, tenant.hold_units) == (6, 2, 5, 64)
    # With 3,200 both let it through
    queue_bucket, vm, tenant = tenant_holding_for(8448, 3200)
    vm.hold_valid, vm.hold_queue, vm.hold_units = True, 6, 2
    verdict, _ = m.decide(9, 128, queue_bucket, vm, tenant, 0, 0)
    assert verdict.granted and (vm.hold_queue, tenant.hold_queue) == (6, 5)
    # A longer candidate that both nodes can pay needs no room for the held demand: 3,100 bytes pay 4 KiB
    # from the VM's floor but not 4 KiB beside the tenant's 128 held bytes
    queue_bucket, vm, tenant = tenant_holding_for(8448, 3100)
    tenant.hold_units = 2
    verdict, _ = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 0)
    assert verdict.granted and vm.bucket.balance == 3100 - 4096 and tenant.hold_queue == 5


def test_a_full_tenant_refuses_a_queue_of_another_vm_that_cannot_keep_the_held_demand():
    # Tenant 1 at its burst of 8,448 bytes holds for queue 0x0fa of VM 1 by a state write. A 2-unit demand
    # of queue 0x105 under VM 2 would leave the tenant 4,096 bytes and more, but VM 2 has 1,000 bytes and
    # no ceiling, so the tenant refuses it for the hold: the write, onto a tenant that held for nobody,
    # left its hold epoch at 0, so it cannot tell VM 2 from the holder's VM. VM 2 takes no hold. With 4,224
    # bytes in VM 2 the demand is paid and the hold stays.
    tenant_config = m.NodeConfig(256, m.inverse_of(256), least_units(256, 1))
    vm_config = m.NodeConfig(64, m.inverse_of(64), least_units(64, 1), 0, 1)
    queues = {0x0fa: full_queue_config(1), 0x105: full_queue_config(2)}
    for vm_balance, granted in ((1000, False), (4223, False), (4224, True)):
        shaper = build(queues, {1: vm_config, 2: vm_config}, {1: tenant_config})
        shaper.now = 1000
        tenant = shaper.tenant[m.READ][1]
        shaper.set_node_state(tenant, 64 * tenant_config.burst, hold_queue=0x0fa, hold_valid=True, hold_units=64)
        shaper.set_node_state(shaper.vm[m.READ][2], vm_balance)
        vm = shaper.vm[m.READ][2]
        assert (tenant.hold_epoch, vm.hold_epoch) == (m.HOLD_EPOCH_NONE, m.HOLD_EPOCH_NONE)
        verdict, wait = shaper._decide(m.Candidate(m.READ, 0x105, 2, shaper.now - m.DECISION_LATENCY))
        assert verdict.queue_pass and verdict.vm_pass and verdict.tenant_pass
        assert verdict.granted == granted and verdict.tenant_hold != granted and verdict.paced != granted
        assert not (verdict.vm_hold or verdict.vm_took_hold or verdict.tenant_took_hold or vm.hold_valid)
        assert (tenant.hold_valid, tenant.hold_queue, tenant.hold_units) == (True, 0x0fa, 64)
        assert tenant.bucket.balance == 8448 - 128 * granted and wait == (0 if granted else 1)
        # An unknown tenant epoch keeps no VM's
        assert (tenant.hold_epoch, vm.hold_epoch) == (m.HOLD_EPOCH_NONE, m.HOLD_EPOCH_NONE)


def slow_vm_beside_a_fast_one(siblings):
    """Read lane at slot_shift 1: tenant 1 at 256 bytes per node tick and its least burst (8,448 bytes),
    empty, over VM 1 at 24 bytes per tick and its least burst (4,544 bytes) and VM 2 at 8,192. Queue
    0x0fa asks for 64 units under VM 1, and siblings queues of VM 1 and as many of VM 2 for one unit."""
    tenant = m.NodeConfig(256, m.inverse_of(256), least_units(256, 1))
    slow = m.NodeConfig(24, m.inverse_of(24), least_units(24, 1), 0, 1)
    fast = m.NodeConfig(8192, m.inverse_of(8192), 20000, 0, 1)
    assert (64 * tenant.burst, 64 * slow.burst) == (8448, 4544)
    assert all(m.node_limits_pass(config, 1) for config in (tenant, slow, fast))
    holder = m.queue_id(0, 0xfa)
    queues = {holder: full_queue_config(1)}
    queues.update({m.queue_id(1 + index % 2, index // 2): full_queue_config(1) for index in range(siblings)})
    queues.update({m.queue_id(1 + index % 2, 100 + index // 2): full_queue_config(2) for index in range(siblings)})
    shaper = build(queues, {1: slow, 2: fast}, {1: tenant})
    shaper.set_node_state(shaper.tenant[m.READ][1], 0)
    return shaper, holder, list(queues)


def test_a_tenant_hold_still_protects_the_holders_vm():
    # Every queue demands at once and again as soon as its grant leaves the port. VM 1 refills 384 bytes a
    # slot, which pays at most 38 of the 4 KiB demands in 400 slots, and release 2.3's rule grants 36. A
    # tenant that paid VM 1's one-unit queues through its hold (from L + 4,096 bytes) let them spend VM 1's
    # refill, and 0x0fa, refused by the VM, then let the tenant go to VM 2's queues: it was granted once.
    # The tenant must also see VM 1 keep L + 4,096 bytes, so the holder gets most of VM 1's refill, and the
    # tenant's own refill is still spent. Every epoch starts at 0, and 0x0fa's takes then mark VM 1 with
    # the tenant's epoch. So the siblings that the tenant refuses for VM 1's term alone, with its own
    # balance at L + 4,096 bytes or more, are all refused under matching epochs (52 in 400 slots).
    shaper, holder, queues = slow_vm_beside_a_fast_one(20)
    vm, tenant = shaper.vm[m.READ][1], shaper.tenant[m.READ][1]
    refused_for_the_vm, refused_by_epoch = 0, 0
    decide = shaper._decide

    def watched(candidate):
        nonlocal refused_for_the_vm, refused_by_epoch
        epochs = (tenant.hold_epoch, vm.hold_epoch)
        tenant_pays_both = tenant.bucket.level_at(m.node_tick(shaper.now)) >= 64 * (candidate.units
                                                                                     + tenant.hold_units)
        verdict, wait = decide(candidate)
        sibling = shaper.queue_config[candidate.queue].parent_vm == 1 and candidate.queue != holder
        refused = sibling and tenant_pays_both and verdict.tenant_hold and not verdict.vm_hold
        refused_for_the_vm += refused
        refused_by_epoch += refused and epochs[0] != m.HOLD_EPOCH_NONE and epochs[0] == epochs[1]
        return verdict, wait

    shaper._decide = watched
    slots = 400
    for queue in queues:
        shaper.demand(m.READ, m.demand_word(queue, 64 if queue == holder else 1))
    granted = {queue: 0 for queue in queues}
    for _ in range(slots << (m.QUEUE_TICK_SHIFT + 1)):
        for direction, word, _ in shaper.step():
            queue, units = get_queue(word), m.get_field(word, 16, 6) + 1
            granted[queue] += 1
            shaper.demand(direction, m.demand_word(queue, units))
    vm_refill = 64 * least_units(24, 1) + 24 * 16 * slots
    tenant_refill = 256 * 16 * slots
    assert vm_refill // 4096 == 38
    assert granted[holder] >= 30, granted[holder]
    paid = 4096 * granted[holder] + 64 * sum(count for queue, count in granted.items() if queue != holder)
    assert paid >= 0.95 * tenant_refill, (paid, tenant_refill)
    assert refused_by_epoch == refused_for_the_vm >= 40, (refused_by_epoch, refused_for_the_vm)


def test_two_short_holders_no_longer_block_a_long_demand():
    # Read lane at slot_shift 1: tenant 1 at 128 bytes per node tick, empty, over VM 1 at 96 and VM 2 at
    # 8,192, each VM with four queues of 8 units and VM 1 with queue 0x0fa of 64 units, all asking again
    # right after each grant. The short queues often leave VM 1 and the tenant holding for two different
    # queues. Over 300 slots release 2.3 grants 0x0fa 100 times. A joint take-over of one queue only
    # refused 74 of its 154 decisions for holds at both nodes and granted it 40 times. Now it takes both
    # holds and is granted 100 times in 201 decisions.
    tenant = m.NodeConfig(128, m.inverse_of(128), least_units(128, 1))
    slow = m.NodeConfig(96, m.inverse_of(96), least_units(96, 1), 0, 1)
    fast = m.NodeConfig(8192, m.inverse_of(8192), 20000, 0, 1)
    holder = m.queue_id(0, 0xfa)
    queues = {holder: full_queue_config(1)}
    queues.update({m.queue_id(1 + index % 2, index // 2): full_queue_config(1) for index in range(4)})
    queues.update({m.queue_id(1 + index % 2, 100 + index // 2): full_queue_config(2) for index in range(4)})
    shaper = build(queues, {1: slow, 2: fast}, {1: tenant})
    shaper.slot_shift = 1
    shaper.set_node_state(shaper.tenant[m.READ][1], 0)
    vm, tenant = shaper.vm[m.READ][1], shaper.tenant[m.READ][1]
    blocked, taken = 0, 0
    decide = shaper._decide

    def watched(candidate):
        nonlocal blocked, taken
        two_holders = (candidate.queue == holder and vm.hold_valid and tenant.hold_valid
                       and holder not in (vm.hold_queue, tenant.hold_queue) and vm.hold_queue != tenant.hold_queue)
        verdict, wait = decide(candidate)
        if two_holders and verdict.vm_hold and verdict.tenant_hold:
            taken += verdict.vm_took_hold and verdict.tenant_took_hold
            blocked += not (verdict.vm_took_hold or verdict.tenant_took_hold)
        return verdict, wait

    shaper._decide = watched
    for queue in queues:
        shaper.demand(m.READ, m.demand_word(queue, 64 if queue == holder else 8))
    granted = {queue: 0 for queue in queues}
    for _ in range(300 << (m.QUEUE_TICK_SHIFT + 1)):
        for direction, word, _ in shaper.step():
            queue, units = get_queue(word), m.get_field(word, 16, 6) + 1
            granted[queue] += 1
            shaper.demand(direction, m.demand_word(queue, units))
    assert blocked == 0 and taken >= 50, (blocked, taken)
    assert granted[holder] >= 90, granted[holder]


# Hold epochs

def epoch_levels():
    """A tenant at rate 0 and three VMs without a ceiling, none of which refills."""
    queue_bucket = m.Bucket(8192, 0, 0, 8192, 0)
    tenant = m.Node(m.Bucket(0, 0, 0, 8448, 0))
    vms = [m.Node(m.Bucket(balance, 0, 0, 8192, 0)) for balance in (600, 600, 8192)]
    return queue_bucket, tenant, vms


def test_a_tenant_take_counts_the_hold_epoch_on():
    # Queue 5 is refused by the empty tenant and takes its hold again at each decision. The epoch runs
    # from 0 to 1, up to 7 and from 7 back to 1, and the VM carries it.
    queue_bucket, tenant, (_, _, vm) = epoch_levels()
    epochs = []
    for _ in range(16):
        verdict, _ = m.decide(5, 4096, queue_bucket, vm, tenant, 0, 0)
        assert verdict.tenant_took_hold and not verdict.granted
        epochs.append((tenant.hold_epoch, vm.hold_epoch))
    assert epochs == [(epoch, epoch) for epoch in [1, 2, 3, 4, 5, 6, 7] * 2 + [1, 2]]
    assert [m.next_tenant_epoch(epoch) for epoch in range(8)] == [1, 2, 3, 4, 5, 6, 7, 1]
    # The rule of release 2.4 keeps no epochs
    queue_bucket, tenant, (_, _, vm) = epoch_levels()
    verdict, _ = m.decide(5, 4096, queue_bucket, vm, tenant, 0, 0, vm_term=m.VM_TERM_EVERY_CANDIDATE)
    assert verdict.tenant_took_hold and (tenant.hold_epoch, vm.hold_epoch) == (0, 0)


def test_a_vm_keeps_the_epoch_while_the_tenant_holds_for_its_queue():
    # Queue 5 of VM X (600 bytes) takes the tenant's hold for 8 units. With the tenant at its burst,
    # X's queue 6 asks for 2 units, which X could pay but not beside the held 512 bytes, so the tenant
    # refuses it for the hold and X keeps the epoch. Queue 9 of VM Y (600 bytes too, epoch 0) is paid
    # through the hold from the tenant's own bytes above 512. Release 2.4 refused it too.
    for vm_term in (m.VM_TERM_HOLDER_VM, m.VM_TERM_EVERY_CANDIDATE):
        queue_bucket, tenant, (vm_x, vm_y, vm_z) = epoch_levels()
        verdict, _ = m.decide(5, 512, queue_bucket, vm_x, tenant, 0, 0, vm_term=vm_term)
        assert verdict.tenant_took_hold and verdict.vm_pass and not vm_x.hold_valid
        tenant.bucket.balance = 8448
        verdict, _ = m.decide(6, 128, queue_bucket, vm_x, tenant, 0, 0, vm_term=vm_term)
        assert verdict.vm_pass and verdict.tenant_pass and verdict.tenant_hold and verdict.paced
        verdict, _ = m.decide(9, 128, queue_bucket, vm_y, tenant, 0, 0, vm_term=vm_term)
        assert verdict.granted == (vm_term == m.VM_TERM_HOLDER_VM)
        assert verdict.tenant_hold != verdict.granted and tenant.hold_queue == 5
    assert (tenant.bucket.balance, vm_y.bucket.balance) == (8448, 600)

    queue_bucket, tenant, (vm_x, vm_y, vm_z) = epoch_levels()
    m.decide(5, 512, queue_bucket, vm_x, tenant, 0, 0)
    tenant.bucket.balance = 8448
    m.decide(6, 128, queue_bucket, vm_x, tenant, 0, 0)
    assert (tenant.hold_epoch, vm_x.hold_epoch) == (1, 1)
    verdict, _ = m.decide(9, 128, queue_bucket, vm_y, tenant, 0, 0)
    assert verdict.granted and (tenant.bucket.balance, vm_y.bucket.balance) == (8320, 472)
    assert (tenant.hold_epoch, vm_y.hold_epoch) == (1, 0)
    # A sibling that X can pay beside the held demand is paid, and X keeps the epoch
    vm_x.bucket.balance = 700
    verdict, _ = m.decide(6, 128, queue_bucket, vm_x, tenant, 0, 0)
    assert verdict.granted and (tenant.hold_queue, tenant.hold_epoch, vm_x.hold_epoch) == (5, 1, 1)

    # Queue 10 of VM Z takes the hold over with 64 units. X's epoch is stale from then on: its queue 6 is
    # paid from the tenant alone at X's next decision, which clears the epoch.
    tenant.bucket.balance = 0
    verdict, _ = m.decide(10, 4096, queue_bucket, vm_z, tenant, 0, 0)
    assert verdict.tenant_took_hold and (tenant.hold_queue, tenant.hold_epoch, vm_z.hold_epoch) == (10, 2, 2)
    assert vm_x.hold_epoch == 1
    tenant.bucket.balance = 8448
    verdict, _ = m.decide(6, 128, queue_bucket, vm_x, tenant, 0, 0)
    assert verdict.granted and vm_x.bucket.balance == 444 and vm_x.hold_epoch == 0
    # A VM whose hold epoch names an ended hold loses it at its next decision
    tenant.hold_valid = False
    assert vm_z.hold_epoch == 2
    verdict, _ = m.decide(11, 128, queue_bucket, vm_z, tenant, 0, 0)
    assert verdict.granted and (tenant.hold_epoch, vm_z.hold_epoch) == (2, 0)


def test_a_holder_granted_clears_its_vms_epoch():
    queue_bucket, tenant, (_, _, vm) = epoch_levels()
    m.decide(5, 4096, queue_bucket, vm, tenant, 0, 0)
    tenant.bucket.balance = 8448
    verdict, _ = m.decide(5, 4096, queue_bucket, vm, tenant, 0, 0)
    assert verdict.granted and not tenant.hold_valid and (tenant.hold_epoch, vm.hold_epoch) == (1, 0)


def test_a_stale_vm_epoch_that_matches_again_is_asked_the_term():
    # Queue 9 of VM Y takes the tenant's hold for 8 units at epoch 1, and queue 5 of VM Z takes it over
    # with 64. Seven takes later the tenant's epoch is 1 again, and Y, not decided since, is asked the VM
    # term as if it held: its 600 bytes cannot keep 128 + 4,096 bytes, so the tenant refuses queue 12.
    # Y keeps the matching epoch until the next take, after which queue 12 is paid and Y's epoch cleared.
    queue_bucket, tenant, (_, vm_y, vm_z) = epoch_levels()
    m.decide(9, 512, queue_bucket, vm_y, tenant, 0, 0)
    assert (tenant.hold_queue, tenant.hold_epoch, vm_y.hold_epoch) == (9, 1, 1)
    for epoch in (2, 3, 4, 5, 6, 7, 1):
        verdict, _ = m.decide(5, 4096, queue_bucket, vm_z, tenant, 0, 0)
        assert verdict.tenant_took_hold and (tenant.hold_queue, tenant.hold_epoch) == (5, epoch)
    assert vm_y.hold_epoch == 1
    tenant.bucket.balance = 8448
    verdict, _ = m.decide(12, 128, queue_bucket, vm_y, tenant, 0, 0)
    assert verdict.vm_pass and verdict.tenant_pass and verdict.tenant_hold and not verdict.granted
    assert vm_y.hold_epoch == 1
    tenant.bucket.balance = 0
    m.decide(5, 4096, queue_bucket, vm_z, tenant, 0, 0)
    tenant.bucket.balance = 8448
    verdict, _ = m.decide(12, 128, queue_bucket, vm_y, tenant, 0, 0)
    assert verdict.granted and (tenant.hold_epoch, vm_y.hold_epoch) == (2, 0)


def epoch_block():
    """Read lane at slot_shift 1: tenant 1 at 256 bytes per node tick and its least burst (8,448 bytes)
    over VMs 1 and 2 at 24 bytes per tick and their least burst (4,544 bytes), all written full. Queues
    0x0fa and 0x107 are under VM 1, queues 0x105 and 0x106 under VM 2."""
    tenant = m.NodeConfig(256, m.inverse_of(256), least_units(256, 1))
    vm = m.NodeConfig(24, m.inverse_of(24), least_units(24, 1), 0, 1)
    queues = {0x0fa: full_queue_config(1), 0x107: full_queue_config(1), 0x105: full_queue_config(2),
              0x106: full_queue_config(2)}
    shaper = build(queues, {1: vm, 2: vm}, {1: tenant})
    return shaper, shaper.tenant[m.READ][1], shaper.vm[m.READ][1], shaper.vm[m.READ][2]


def decide_in_block(shaper, cycle, queue, units):
    shaper.now = cycle
    return shaper._decide(m.Candidate(m.READ, queue, units, cycle - m.DECISION_LATENCY))[0]


def test_a_tenant_state_write_of_another_holder_asks_every_vm_until_the_next_take():
    shaper, tenant, vm_1, vm_2 = epoch_block()
    assert (tenant.hold_epoch, vm_1.hold_epoch, vm_2.hold_epoch) == (0, 0, 0)
    # 0x106 of VM 2 takes the hold of a tenant written empty
    shaper.now = 1000
    shaper.set_node_state(tenant, 0)
    assert decide_in_block(shaper, 1000, 0x106, 64).tenant_took_hold
    assert (tenant.hold_epoch, vm_1.hold_epoch, vm_2.hold_epoch) == (1, 0, 1)
    # A state write holds the tenant for 0x0fa of VM 1 in place of 0x106, which gives epoch 0, and VM 2's
    # full 4,544 bytes cannot keep 8 units beside the held 4 KiB: every VM is asked, so 0x105 is refused
    # for the hold
    shaper.now = 1100
    shaper.set_node_state(tenant, 8448, hold_queue=0x0fa, hold_valid=True, hold_units=64)
    verdict = decide_in_block(shaper, 1100, 0x105, 8)
    assert verdict.vm_pass and verdict.tenant_hold and verdict.paced and not verdict.granted
    assert (tenant.hold_epoch, vm_2.hold_epoch) == (0, 0)
    # 0x0fa, refused by a tenant written empty with the same holder (epoch still 0), takes the hold with
    # epoch 1
    shaper.set_node_state(tenant, 0, hold_queue=0x0fa, hold_valid=True, hold_units=64)
    verdict = decide_in_block(shaper, 1200, 0x0fa, 64)
    assert verdict.tenant_took_hold and (tenant.hold_epoch, vm_1.hold_epoch, vm_2.hold_epoch) == (1, 1, 0)
    # Full again 33 node ticks later, the tenant pays VM 2's queue through the hold
    verdict = decide_in_block(shaper, 1200 + 64 * 40, 0x105, 8)
    assert verdict.granted and tenant.hold_queue == 0x0fa
    assert (tenant.bucket.balance, vm_2.bucket.balance) == (8448 - 512, 4544 - 512)


def test_a_vm_state_write_keeps_a_stale_epoch():
    # 0x106 of VM 2 takes the hold of a tenant written empty under epoch 1, and 0x0fa of VM 1 takes it
    # over with 64 units under epoch 2, which leaves VM 2 a stale epoch 1. A write of VM 2's state word
    # keeps that. The tenant, full from cycle 3,072 on, then pays VM 2's 2-unit queue 0x105 through its
    # hold from its own bytes above 4 KiB, although VM 2 cannot keep 4 KiB beside it, and the decision
    # clears VM 2's epoch. A tenant state write that names the same holder keeps epoch 2, and 0x105 is
    # paid again. One that names 0x107 instead leaves the tenant's epoch unknown, so VM 2 is asked and
    # 0x105 is refused for the hold.
    shaper, tenant, vm_1, vm_2 = epoch_block()
    shaper.now = 1000
    shaper.set_node_state(tenant, 0)
    assert decide_in_block(shaper, 1000, 0x106, 8).tenant_took_hold
    assert decide_in_block(shaper, 1050, 0x0fa, 64).tenant_took_hold
    assert (tenant.hold_queue, tenant.hold_epoch, vm_1.hold_epoch, vm_2.hold_epoch) == (0x0fa, 2, 2, 1)
    shaper.now = 1100
    shaper.set_node_state(vm_2, 1000)
    assert vm_2.hold_epoch == 1
    verdict = decide_in_block(shaper, 3700, 0x105, 2)
    assert verdict.granted and tenant.hold_queue == 0x0fa
    assert (tenant.bucket.balance, vm_2.bucket.balance) == (8448 - 128, 1000 + 24 * 40 - 128)
    assert (tenant.hold_epoch, vm_1.hold_epoch, vm_2.hold_epoch) == (2, 2, 0)

    shaper.now = 3800
    shaper.set_node_state(tenant, 8448, hold_queue=0x0fa, hold_valid=True, hold_units=64)
    assert tenant.hold_epoch == 2
    verdict = decide_in_block(shaper, 3800, 0x105, 2)
    assert verdict.granted and (tenant.hold_epoch, vm_2.hold_epoch) == (2, 0)
    assert (tenant.bucket.balance, vm_2.bucket.balance) == (8448 - 128, 1000 + 24 * 42 - 256)

    shaper.now = 3900
    shaper.set_node_state(tenant, 8448, hold_queue=0x107, hold_valid=True, hold_units=64)
    verdict = decide_in_block(shaper, 3900, 0x105, 2)
    assert verdict.vm_pass and verdict.tenant_pass and verdict.tenant_hold and verdict.paced
    assert not verdict.granted and (tenant.hold_epoch, vm_2.hold_epoch) == (0, 0)


def test_a_vm_state_write_under_a_tenant_hold_keeps_the_link_to_the_holder():
    # 0x0fa of VM 1 takes the hold of a tenant written empty under epoch 1. Both VMs' state words are then
    # written with 1,000 bytes and [63:61] 0. VM 1 keeps epoch 1, so the tenant, full again by cycle 3,700,
    # still asks VM 1 for the held 4 KiB beside the 2 units of 0x107. VM 1's 1,960 bytes cannot keep
    # both, so 0x107 is refused for the tenant's hold and paced, and VM 1 saves its bytes for the holder.
    # Had the write cleared VM 1's epoch, 0x107 would have been paid from them. VM 2, with the same bytes
    # and epoch 0, is paid through the hold from the tenant's own bytes.
    shaper, tenant, vm_1, vm_2 = epoch_block()
    shaper.now = 1000
    shaper.set_node_state(tenant, 0)
    assert decide_in_block(shaper, 1000, 0x0fa, 64).tenant_took_hold
    assert (tenant.hold_epoch, vm_1.hold_epoch, vm_2.hold_epoch) == (1, 1, 0)
    shaper.now = 1100
    for vm in (vm_1, vm_2):
        shaper.write_node_state(vm, m.node_state_word(1000, m.node_tick(1100)))
    assert (vm_1.bucket.balance, vm_1.hold_valid, vm_1.hold_epoch, vm_2.hold_epoch) == (1000, False, 1, 0)

    shaper.now = 3700
    verdict, wait = shaper._decide(m.Candidate(m.READ, 0x107, 2, 3700 - m.DECISION_LATENCY))
    assert verdict.queue_pass and verdict.vm_pass and verdict.tenant_pass and verdict.tenant_hold
    assert verdict.paced and wait == 1
    assert not (verdict.granted or verdict.vm_hold or verdict.vm_took_hold or verdict.tenant_took_hold)
    assert (tenant.hold_valid, tenant.hold_queue, tenant.hold_epoch, vm_1.hold_epoch) == (True, 0x0fa, 1, 1)
    assert (tenant.bucket.balance, vm_1.bucket.balance) == (8448, 1000 + 24 * 40)

    verdict = decide_in_block(shaper, 3700, 0x105, 2)
    assert verdict.granted and (tenant.hold_queue, tenant.hold_epoch, vm_2.hold_epoch) == (0x0fa, 1, 0)
    assert (tenant.bucket.balance, vm_2.bucket.balance) == (8448 - 128, 1000 + 24 * 40 - 128)


def test_a_tenant_read_modify_write_during_a_hold_keeps_the_link_to_the_holder():
    # 0x0fa of VM 1 takes the hold of a tenant written empty under epoch 1. The tenant's word is then read
    # and written back with its balance raised to the burst (8,448 bytes), then written with a held length
    # of 32 units and [63:61] 5, and again with 64 units and [63:61] 0. Every write names 0x0fa, which the
    # tenant holds for, so the tenant keeps epoch 1. VM 1, full at 4,544 bytes, cannot keep 8 units beside
    # the held 4 KiB, so its queue 0x107 is still refused for the tenant's hold and paced. VM 2, with the
    # same bytes and epoch 0, is not asked, and its 0x105 is paid from the tenant's bytes above 4 KiB. Had
    # the writes cleared the tenant's epoch, 0x105 would have been refused too.
    shaper, tenant, vm_1, vm_2 = epoch_block()
    shaper.now = 1000
    shaper.set_node_state(tenant, 0)
    assert decide_in_block(shaper, 1000, 0x0fa, 64).tenant_took_hold
    assert (tenant.hold_epoch, vm_1.hold_epoch, vm_2.hold_epoch) == (1, 1, 0)

    shaper.now = 1100
    _, time_tick, hold_queue, hold_valid, hold_units, epoch_bits = m.decode_node_state(
        shaper.read_node_state(tenant))
    assert (hold_queue, hold_valid, hold_units, epoch_bits) == (0x0fa, True, 64, 1)
    shaper.write_node_state(tenant, m.node_state_word(8448, time_tick, hold_queue, hold_valid, hold_units,
                                                      epoch_bits))
    assert (tenant.bucket.balance, tenant.hold_epoch) == (8448, 1)
    now_tick = m.node_tick(1100)
    shaper.write_node_state(tenant, m.node_state_word(8448, now_tick, 0x0fa, True, 32, 5))
    assert (tenant.hold_units, tenant.hold_epoch) == (32, 1)
    shaper.write_node_state(tenant, m.node_state_word(8448, now_tick, 0x0fa, True, 64, 0))
    assert shaper.read_node_state(tenant) == m.node_state_word(8448, now_tick, 0x0fa, True, 64, 1)

    verdict = decide_in_block(shaper, 1100, 0x107, 8)
    assert verdict.queue_pass and verdict.vm_pass and verdict.tenant_pass and verdict.tenant_hold
    assert verdict.paced and not (verdict.granted or verdict.vm_hold or verdict.tenant_took_hold)
    assert (tenant.hold_queue, tenant.hold_epoch, vm_1.hold_epoch) == (0x0fa, 1, 1)
    verdict = decide_in_block(shaper, 1100, 0x105, 8)
    assert verdict.granted and (tenant.hold_queue, tenant.hold_epoch, vm_2.hold_epoch) == (0x0fa, 1, 0)
    assert (tenant.bucket.balance, vm_1.bucket.balance, vm_2.bucket.balance) == (8448 - 512, 4544, 4544 - 512)


@pytest.mark.parametrize("write", ["another queue", "hold_valid 0", "released hold"])
def test_a_tenant_state_write_that_keeps_no_current_holder_clears_the_epoch(write):
    # 0x0fa of VM 1 takes the hold of a tenant written empty under epoch 1. The tenant's word is then
    # written full with a hold for 0x107 of VM 1; or with hold_valid 0, and then again with a hold for
    # 0x0fa; or with a hold for 0x0fa after the move of queue 0x106 to VM 1 ended the tenant's hold. None
    # of these writes names a hold that the tenant still has, so the epoch is 0 and every VM is asked:
    # 0x105 of VM 2, full at 4,544 bytes, cannot keep 8 units beside the held 4 KiB and is refused for the
    # tenant's hold.
    shaper, tenant, vm_1, vm_2 = epoch_block()
    shaper.now = 1000
    shaper.set_node_state(tenant, 0)
    assert decide_in_block(shaper, 1000, 0x0fa, 64).tenant_took_hold
    assert (tenant.hold_epoch, vm_1.hold_epoch) == (1, 1)

    shaper.now = 1100
    if write == "another queue":
        shaper.set_node_state(tenant, 8448, hold_queue=0x107, hold_valid=True, hold_units=64)
    elif write == "hold_valid 0":
        shaper.set_node_state(tenant, 8448, hold_queue=0x0fa, hold_valid=False, hold_units=64)
        assert tenant.hold_epoch == 0
        shaper.set_node_state(tenant, 8448, hold_queue=0x0fa, hold_valid=True, hold_units=64)
    else:
        shaper.configure_queue(0x106, full_queue_config(1))
        assert not tenant.hold_valid and tenant.hold_epoch == 1
        shaper.set_node_state(tenant, 8448, hold_queue=0x0fa, hold_valid=True, hold_units=64)
    assert (tenant.hold_valid, tenant.hold_epoch, vm_1.hold_epoch) == (True, 0, 1)

    verdict = decide_in_block(shaper, 1100, 0x105, 8)
    assert verdict.queue_pass and verdict.vm_pass and verdict.tenant_pass and verdict.tenant_hold
    assert verdict.paced and not (verdict.granted or verdict.vm_hold or verdict.tenant_took_hold)
    assert (tenant.hold_epoch, vm_2.hold_epoch, vm_2.bucket.balance) == (0, 0, 4544)


def test_node_state_reads_return_the_hold_epoch_and_writes_ignore_it():
    # A tenant word written with epoch bits 5 leaves the tenant's epoch 0, and 0x0fa's take then gives
    # the tenant and VM 1 epoch 1, which reads return. VM 1 keeps it through writes with [63:61] 0 and 7,
    # whose other fields it takes, the time modulo the timestamp range: a time 5 ticks below the range
    # stands 20 ticks before tick 15. A tenant write that names 0x105 in place of 0x0fa, with epoch bits
    # 1, gives 0.
    shaper, tenant, vm_1, vm_2 = epoch_block()
    shaper.now = 1000
    now_tick = m.node_tick(1000)
    assert now_tick == 15
    shaper.write_node_state(tenant, m.node_state_word(0, now_tick, hold_epoch=5))
    assert tenant.hold_epoch == 0
    assert decide_in_block(shaper, 1000, 0x0fa, 64).tenant_took_hold
    assert m.decode_node_state(shaper.read_node_state(tenant)) == (0, now_tick, 0x0fa, True, 64, 1)
    assert [m.decode_node_state(shaper.read_node_state(vm))[5] for vm in (vm_1, vm_2)] == [1, 0]

    wrapped = (1 << m.NODE_TIME_BITS) - 5
    for epoch_bits in (0, 7):
        shaper.write_node_state(vm_1, m.node_state_word(-300, wrapped, 0x107, True, 8, epoch_bits))
        assert shaper.read_node_state(vm_1) == m.node_state_word(-300, wrapped, 0x107, True, 8, 1)
    assert vm_1.bucket.level_at(now_tick) == -300 + 24 * 20

    shaper.write_node_state(tenant, m.node_state_word(500, 3, 0x105, True, 2, 1))
    assert shaper.read_node_state(tenant) == m.node_state_word(500, 3, 0x105, True, 2, 0)
    assert (tenant.hold_epoch, vm_1.hold_epoch) == (0, 1)


@pytest.mark.parametrize("period", [1, 2])
def test_frequent_vm_state_writes_keep_the_holders_protection(period):
    # The case of design review, R10-2, with VM 1's state word written again every slot or every second
    # slot, with the VM's current balance and hold fields and [63:61] 0, as software that rewrites a
    # balance would. The writes keep VM 1's epoch, so the tenant still asks VM 1 for its held demand, and
    # 0x0fa is granted 34 times in 400 slots, as without the writes. A write that cleared the epoch left
    # the siblings free to spend VM 1's refill between the holder's decisions: 0x0fa was granted once.
    shaper, holder, queues = slow_vm_beside_a_fast_one(20)
    vm = shaper.vm[m.READ][1]
    slot = 1 << (m.QUEUE_TICK_SHIFT + shaper.slot_shift)
    for queue in queues:
        shaper.demand(m.READ, m.demand_word(queue, 64 if queue == holder else 1))
    granted = {queue: 0 for queue in queues}
    for cycle in range(400 * slot):
        if cycle and cycle % (period * slot) == 0:
            vm.bucket.refill(m.node_tick(shaper.now))
            shaper.write_node_state(vm, m.node_state_word(vm.bucket.balance, vm.bucket.time, vm.hold_queue,
                                                          vm.hold_valid, vm.hold_units))
        for direction, word, _ in shaper.step():
            queue, units = get_queue(word), m.get_field(word, 16, 6) + 1
            granted[queue] += 1
            shaper.demand(direction, m.demand_word(queue, units))
    assert granted[holder] >= 30, granted[holder]


def many_slow_vms(num_banks, vm_term):
    """Read lane at slot_shift 1: tenant 1 at 1,024 bytes per node tick with a burst of 336 units (21,504
    bytes), written empty, over VMs 1 to 64 at 24 bytes per tick and their least burst (4,544 bytes),
    written full. Six queues of each VM, spread over the banks, ask for 64 units, again as soon as each
    grant leaves the port, one demand a cycle."""
    shaper = m.Shaper(num_banks, vm_term)
    tenant_config = m.NodeConfig(1024, m.inverse_of(1024), 336)
    vm_config = m.NodeConfig(24, m.inverse_of(24), least_units(24, 1), 0, 1)
    limits = m.QueueLimits(42324, m.inverse_of(42324), 32767, 0)
    assert (tenant_config.inverse, vm_config.inverse, limits.inverse) == (256, 10922, 6)
    assert m.node_limits_pass(tenant_config, 1) and m.node_limits_pass(vm_config, 1)
    assert m.queue_limits_pass(limits, 1)
    shaper.configure_tenant(1, m.READ, tenant_config)
    shaper.set_node_state(shaper.tenant[m.READ][1], 0)
    for vm in range(1, 65):
        shaper.configure_vm(vm, m.READ, vm_config)
        shaper.set_node_state(shaper.vm[m.READ][vm], 64 * vm_config.burst)
    queues = []
    for index in range(384):
        queue = m.queue_id(index % num_banks, 10 + index // num_banks)
        shaper.configure_queue(queue, m.QueueConfig(limits, limits, 1 + index % 64))
        shaper.set_queue_state(queue, m.READ, 4 * limits.burst)
        queues.append(queue)
    return shaper, queues


def rewrite_node_balance(shaper, node):
    """Read-modify-write of a node's state word: the balance refilled to the current tick, the hold fields
    and [63:61] as read."""
    _, _, hold_queue, hold_valid, hold_units, epoch_bits = m.decode_node_state(shaper.read_node_state(node))
    now_tick = m.node_tick(shaper.now)
    shaper.write_node_state(node, m.node_state_word(node.bucket.level_at(now_tick), now_tick, hold_queue,
                                                    hold_valid, hold_units, epoch_bits))


def tenant_share_of_many_slow_vms(num_banks, vm_term, first_slot=8, slots=40, rewrite_slots=0):
    """The tenant's paid bytes and refill cut at its burst over the slots from first_slot on, and the
    number of candidates from the first demands on that the tenant paid through its hold although their
    VM could not keep the held demand too. rewrite_slots other than 0 rewrites the tenant's state word
    that often, 300 cycles into the slot."""
    shaper, queues = many_slow_vms(num_banks, vm_term)
    tenant = shaper.tenant[m.READ][1]
    slot = 1 << (m.QUEUE_TICK_SHIFT + shaper.slot_shift)
    start, end = first_slot * slot, (first_slot + slots) * slot
    paid_beside_a_poor_vm = 0
    decide = shaper._decide

    def watched(candidate):
        nonlocal paid_beside_a_poor_vm
        held = tenant.hold_valid and tenant.hold_queue != candidate.queue
        vm = shaper.vm[m.READ][shaper.queue_config[candidate.queue].parent_vm]
        poor = vm.bucket.level_at(m.node_tick(shaper.now)) < 64 * (candidate.units + tenant.hold_units)
        verdict, wait = decide(candidate)
        paid_beside_a_poor_vm += held and poor and verdict.granted
        return verdict, wait

    shaper._decide = watched
    waiting = deque_of(queues)
    while shaper.now < end:
        if rewrite_slots and shaper.now % (rewrite_slots * slot) == 300:
            rewrite_node_balance(shaper, tenant)
        if shaper.now == start:
            balance_at_start = tenant.bucket.level_at(m.node_tick(start))
        for _, word, _ in shaper.step():
            waiting.append(get_queue(word))
        if waiting:
            shaper.demand(m.READ, m.demand_word(waiting.popleft(), 64))
    paid = sum(64 * units for _, _, units, s0 in shaper.grants if start <= s0 + m.DECISION_LATENCY < end)
    refill = tenant.bucket.rate * (m.node_tick(end) - m.node_tick(start))
    cut = refill + balance_at_start - tenant.bucket.level_at(m.node_tick(end)) - paid
    return paid, refill, cut, paid_beside_a_poor_vm


@pytest.mark.parametrize("num_banks", [3, 8])
def test_a_tenant_over_many_slow_vms_is_paid_its_rate(num_banks):
    # The case of design review, R10-3. The VMs refill 1,536 bytes a node tick together, half again the
    # tenant's rate, but none can keep a candidate's 4 KiB beside the tenant's held 4 KiB. Asked of every
    # candidate's VM, that term refuses every queue while the holder waits for its own VM, and the tenant
    # caps: more than eight of the 40 slots' refill is cut (10.4 with three banks, 12.4 with eight).
    # Asked only where the hold epochs name the holder's VM, the term spares almost every other VM's
    # queue, and the tenant pays those from its own bound of 8 KiB on (114 to 123 of them beside a VM
    # that could not keep the held demand too). The tenant then never reaches its burst of 21,504 bytes,
    # so no refill is cut, and it is paid within three demands of its rate (99.4% and 100%).
    slot_refill = 1024 * 16
    paid, refill, cut, through_hold = tenant_share_of_many_slow_vms(num_banks, m.VM_TERM_EVERY_CANDIDATE)
    assert refill == 40 * slot_refill and through_hold == 0
    assert cut > 8 * slot_refill and paid < 0.8 * refill, (paid, cut)
    paid, refill, cut, through_hold = tenant_share_of_many_slow_vms(num_banks, m.VM_TERM_HOLDER_VM)
    assert cut == 0 and paid >= refill - 3 * 4096, (paid, cut)
    assert through_hold >= 100, through_hold


def test_tenant_rewrites_during_holds_keep_the_rate_over_many_slow_vms():
    # The case above with three banks and tenant 1's state word rewritten every second slot, its balance
    # refilled to the current tick and its hold fields as read, as software that adjusts a balance would.
    # Each write names the tenant's current holder, so the tenant keeps its epoch, and the figures are
    # those without writes (99.4% of the rate, no refill cut). Writes that cleared the epoch put every VM
    # back under the term until the next take, and the tenant was paid 65.6% and lost more than 13 slots
    # of refill, less than under the rule of release 2.4 (73.1%).
    paid, refill, cut, through_hold = tenant_share_of_many_slow_vms(3, m.VM_TERM_HOLDER_VM, rewrite_slots=2)
    assert cut == 0 and paid >= refill - 3 * 4096, (paid, cut)
    assert through_hold >= 100, through_hold


# Configuration checks

def test_queue_configuration_check():
    rate = 1000
    bound = m.MAX_DEMAND_BYTES + rate * (1 + 2)
    inverse = m.inverse_of(rate)
    assert m.queue_limits_pass(m.QueueLimits(rate, inverse, bound // 4 + 1, 0), 1)
    assert not m.queue_limits_pass(m.QueueLimits(rate, inverse, bound // 4 - 1, 0), 1)
    assert not m.queue_limits_pass(m.QueueLimits(0, 0, 512, 0), 1)
    assert m.queue_limits_pass(m.QueueLimits(0, 0, 1024, 0), 1)


def test_node_configuration_check():
    assert not m.node_limits_pass(m.NodeConfig(0, 0, 32), 1)                      # 2 KiB burst
    assert m.node_limits_pass(m.NodeConfig(0, 0, 64), 1)
    assert not m.node_limits_pass(m.NodeConfig(256, 1024, 100), 1)               # 4096 + 256 * 17 = 8448
    assert m.node_limits_pass(m.NodeConfig(256, 1024, 132), 1)
    saturated = m.INVERSE_SATURATED
    assert m.node_limits_pass(m.NodeConfig(1, saturated, 8192), 1)
    assert not m.node_limits_pass(m.NodeConfig(1, saturated, 8193), 1)


def test_slow_rates_need_seven_slots_of_refill_room():
    # Rates of 1 to 16 bytes per tick always wait 7 slots: 4,096 + 10 x 15 = 4,246 bytes for a queue and
    # 4,096 + 10 x 113 = 5,226 bytes (82 units) for a VM or tenant at slot_shift 1
    assert m.queue_burst_floor(10, 1) == 4246 and m.node_burst_floor(10, 1) == 5226
    assert m.queue_burst_floor(5447, 1) == 20437
    for slot_shift in range(5):
        slots = 1 << slot_shift
        for rate, queue_slots, node_slots in ((1, 7, 56), (16, 7, 56), (17, 1, 8), (0, 1, 8)):
            queue_floor = m.MAX_DEMAND_BYTES + rate * (1 + queue_slots * slots)
            node_floor = m.MAX_DEMAND_BYTES + rate * (1 + node_slots * slots)
            inverse = m.inverse_of(rate)
            assert m.queue_limits_pass(m.QueueLimits(rate, inverse, -(-queue_floor // 4), 0), slot_shift)
            assert not m.queue_limits_pass(m.QueueLimits(rate, inverse, -(-queue_floor // 4) - 1, 0), slot_shift)
            assert m.node_limits_pass(m.NodeConfig(rate, inverse, -(-node_floor // 64)), slot_shift)
            assert not m.node_limits_pass(m.NodeConfig(rate, inverse, -(-node_floor // 64) - 1), slot_shift)
    # The example of the interface: a tenant at 10 bytes per node tick needs 82 units
    assert m.tenant_config_pass(m.NodeConfig(10, m.INVERSE_SATURATED, 82).tenant_word(), 1)
    assert not m.tenant_config_pass(m.NodeConfig(10, m.INVERSE_SATURATED, 81).tenant_word(), 1)


def test_slot_shift_is_fixed_by_the_first_configuration_word():
    writes = m.ConfigWrites()
    assert writes.slot_shift == 1
    assert writes.write_slot_shift(5) == m.STATUS_REFUSED and writes.slot_shift == 1
    assert writes.write_slot_shift(3) == m.STATUS_OK and writes.slot_shift == 3
    # A refused configuration word leaves register 1 writable
    small = m.QueueConfig(m.QueueLimits(0, 0, 512, 0), m.QueueLimits(0, 0, 1024, 0), 0)
    assert writes.write_queue_config(small.word()) == m.STATUS_REFUSED
    assert writes.write_slot_shift(0) == m.STATUS_OK and writes.slot_shift == 0
    # The first accepted word fixes it, whatever is written after
    tenant = m.NodeConfig(300, m.inverse_of(300), 700)
    assert writes.write_tenant_config(tenant.tenant_word()) == m.STATUS_OK
    for value in (0, 1, 4, 7):
        assert writes.write_slot_shift(value) == m.STATUS_REFUSED
    assert writes.slot_shift == 0 and writes.refused == 6
    # Checks still use the slot_shift in force
    rate = 1000
    burst = -(-m.queue_burst_floor(rate, 0) // 4)
    word = m.QueueConfig(m.QueueLimits(rate, m.inverse_of(rate), burst, 0),
                         m.QueueLimits(rate, m.inverse_of(rate), burst, 0), 0).word()
    assert writes.write_queue_config(word) == m.STATUS_OK
    assert not m.queue_config_pass(word, 1)
    # Each kind of word counts
    for kind in ("queue", "vm", "tenant"):
        fresh = m.ConfigWrites()
        node = m.NodeConfig(300, m.inverse_of(300), 700, 0, 1)
        status = {"queue": lambda: fresh.write_queue_config(word),
                  "vm": lambda: fresh.write_vm_config(node.vm_word(), node.vm_word()),
                  "tenant": lambda: fresh.write_tenant_config(node.tenant_word())}[kind]
        assert fresh.write_slot_shift(0) == m.STATUS_OK and status() == m.STATUS_OK
        assert fresh.write_slot_shift(0) == m.STATUS_REFUSED


def test_fill_time_check_counts_the_vm_ceiling():
    # 3 bytes per node tick fill 3 x 2^19 bytes, 24,576 units, from the floor to the burst
    limit_units = (3 << 19) // 64
    at_limit = m.NodeConfig(3, m.inverse_of(3), 20000, limit_units - 20000, 1)
    over = m.NodeConfig(3, m.inverse_of(3), 20000, limit_units - 20000 + 1, 1)
    assert m.node_limits_pass(at_limit, 1) and not m.node_limits_pass(over, 1)
    assert m.vm_config_pass(at_limit.vm_word(), at_limit.vm_word(), 1)
    assert not m.vm_config_pass(at_limit.vm_word(), over.vm_word(), 1)
    assert not m.vm_config_pass(over.vm_word(), at_limit.vm_word(), 1)
    # A tenant never borrows, and its word has no ceiling field
    tenant = m.NodeConfig(3, m.inverse_of(3), limit_units)
    assert m.tenant_config_pass(tenant.tenant_word(), 1)
    assert not m.tenant_config_pass(m.NodeConfig(3, m.inverse_of(3), limit_units + 1).tenant_word(), 1)


@pytest.mark.parametrize("rate", [0, 1, 16, 17, 100, 1000, 16383])
def test_inverse_check_at_every_level(rate):
    right = m.inverse_of(rate)
    assert right == (0 if rate == 0 else min(16383, (1 << 18) // rate))
    wrong = [value for value in (right - 1, right + 1, 16383, 0) if 0 <= value < 1 << 14 and value != right]
    node_burst = -(-m.node_burst_floor(rate, 1) // 64)
    queue_burst = -(-m.queue_burst_floor(rate, 1) // 4)
    good_queue = m.QueueLimits(rate, right, queue_burst, 0)
    assert m.queue_limits_pass(good_queue, 1)
    assert m.node_limits_pass(m.NodeConfig(rate, right, node_burst), 1)
    for inverse in wrong:
        assert not m.queue_limits_pass(m.QueueLimits(rate, inverse, queue_burst, 0), 1)
        assert not m.node_limits_pass(m.NodeConfig(rate, inverse, node_burst), 1)
        bad_word = m.QueueConfig(good_queue, m.QueueLimits(rate, inverse, queue_burst, 0), 0).word()
        assert not m.queue_config_pass(bad_word, 1)
        assert not m.tenant_config_pass(m.NodeConfig(rate, inverse, node_burst).tenant_word(), 1)


# Deferral waits and retry pacing

def held_levels(tenant_rate, tenant_balance, hold_queue, hold_units):
    queue_bucket = m.Bucket(8192, 0, 0, 8192, 0)
    vm = m.Node(m.Bucket(8192, 0, 8192, 8192, 0))
    tenant = m.Node(m.Bucket(tenant_balance, 0, tenant_rate, 8192, 0), hold_valid=True, hold_queue=hold_queue,
                    hold_units=hold_units)
    return queue_bucket, vm, tenant


def test_deficit_counts_the_held_demand():
    # 64 bytes against a tenant that holds 4,096 bytes for queue 3: 4,160 bytes at 64 bytes per tick are
    # 65 node ticks, 5 slots of 16
    queue_bucket, vm, tenant = held_levels(64, 0, 3, 64)
    verdict, wait = m.decide(8, 64, queue_bucket, vm, tenant, 0, 1)
    assert verdict.tenant_hold and not verdict.tenant_took_hold and wait == 5
    assert (tenant.hold_queue, tenant.hold_units) == (3, 64)
    # The holder itself owes only its own demand
    queue_bucket, vm, tenant = held_levels(64, 0, 3, 64)
    verdict, wait = m.decide(3, 64, queue_bucket, vm, tenant, 0, 1)
    assert not verdict.tenant_pass and verdict.tenant_took_hold and wait == 1
    # One byte short of both demands is one tick, and a balance that covers both pays the candidate
    queue_bucket, vm, tenant = held_levels(64, 4159, 3, 64)
    verdict, wait = m.decide(8, 64, queue_bucket, vm, tenant, 0, 1)
    assert verdict.tenant_pass and verdict.tenant_hold and wait == 1
    queue_bucket, vm, tenant = held_levels(64, 4160, 3, 64)
    verdict, wait = m.decide(8, 64, queue_bucket, vm, tenant, 0, 1)
    assert verdict.granted and wait == 0 and (tenant.hold_queue, tenant.bucket.balance) == (3, 4096)


def test_take_over_deficit_is_the_candidates_own():
    # A 4,096-byte demand takes the hold over from a 2,048-byte one: 4,096 bytes short at 64 bytes per
    # tick are 64 ticks (4 slots), not the 96 ticks (6 slots) of both demands
    queue_bucket, vm, tenant = held_levels(64, 0, 3, 32)
    verdict, wait = m.decide(9, 4096, queue_bucket, vm, tenant, 0, 1, pace_count=31)
    assert verdict.tenant_hold and verdict.tenant_took_hold and not verdict.paced and wait == 4
    assert (tenant.hold_queue, tenant.hold_units) == (9, 64)
    # A longer demand that the tenant cannot pay, refused as well by the queue level, takes no hold and
    # still owes the holder's demand
    queue_bucket, vm, tenant = held_levels(64, 0, 3, 32)
    verdict, wait = m.decide(9, 4096, m.Bucket(0, 0, 8192, 8192), vm, tenant, 0, 1)
    assert verdict.tenant_hold and not verdict.tenant_took_hold and verdict.paced and wait == 6


def test_vm_deficit_counts_its_held_demand():
    queue_bucket = m.Bucket(8192, 0, 0, 8192, 0)
    vm = m.Node(m.Bucket(1000, 0, 64, 8192, 0), hold_valid=True, hold_queue=5, hold_units=64)
    tenant = m.Node(m.Bucket(8192, 0, 8192, 8192, 0))
    verdict, wait = m.decide(6, 640, queue_bucket, vm, tenant, 0, 0)
    # 640 + 4,096 - 1,000 = 3,736 bytes at 64 bytes per tick: 59 ticks, 8 slots, capped at 7
    assert verdict.vm_hold and wait == 7
    vm.hold_valid = False
    verdict, wait = m.decide(6, 640, m.Bucket(8192, 0, 0, 8192, 0), vm, tenant, 0, 0)
    assert verdict.granted


@pytest.mark.parametrize("rate", [1, 10, 16])
def test_slowest_rates_give_seven_slots(rate):
    assert m.inverse_of(rate) == m.INVERSE_SATURATED
    for slot_ticks in (1, 2, 8, 16, 128):
        assert m.level_wait(0, rate, 0, slot_ticks) == 7
        assert m.level_wait(64, rate, -1, slot_ticks) == 7
    assert m.level_wait(64, 17, 0, 1) == 4
    # At the queue level, short by 64 bytes only
    verdict, wait = m.decide(1, 128, m.Bucket(64, 0, rate, 8192, 0), *fresh_levels(8192)[1:], 0, 0)
    assert not verdict.queue_pass and not verdict.paced and wait == 7
    # At a tenant that refuses only for a hold
    queue_bucket, vm, tenant = held_levels(rate, 2000, 3, 64)
    verdict, wait = m.decide(8, 64, queue_bucket, vm, tenant, 0, 4)
    assert verdict.tenant_pass and verdict.tenant_hold and wait == 7


def test_pace_floor_steps():
    floors = [m.pace_floor(count) for count in range(m.PACE_COUNT_MAX + 1)]
    assert floors[:4] == [1] * 4 and floors[4:8] == [2] * 4 and floors[20:24] == [6] * 4
    assert floors[24:] == [7] * 8


def test_pacing_spares_the_holder_and_the_queue_level():
    # A node refusal after 12 paced refusals waits at least 4 slots
    queue_bucket, vm, tenant = held_levels(8192, 100, 3, 1)
    verdict, wait = m.decide(8, 64, queue_bucket, vm, tenant, 0, 1, pace_count=12)
    assert verdict.paced and wait == 4
    # The queue that takes the hold keeps its exact wait
    queue_bucket, vm, tenant = fresh_levels(0)
    verdict, wait = m.decide(7, 64, queue_bucket, vm, tenant, 0, 1, pace_count=31)
    assert verdict.tenant_took_hold and not verdict.paced and wait == 1
    # A refusal at the queue level alone is not paced
    queue_bucket, vm, tenant = fresh_levels(8192)
    verdict, wait = m.decide(7, 4096, m.Bucket(0, 0, 8192, 8192, 0), vm, tenant, 0, 1, pace_count=31)
    assert not verdict.queue_pass and not verdict.paced and wait == 1
    # Nor is a refusal for tokens alone: the queue level also refuses, so the tenant takes no hold. The
    # tenant pays 4,096 bytes at 256 bytes per tick in 16 ticks, exactly at the next slot boundary.
    queue_bucket, vm, tenant = fresh_levels(0)
    verdict, wait = m.decide(7, 4096, m.Bucket(0, 0, 8192, 8192, 0), vm, tenant, 0, 1, pace_count=31)
    assert not verdict.tenant_pass and not tenant.hold_valid and not verdict.paced and wait == 1
    # A longer exact wait stands
    queue_bucket, vm, tenant = held_levels(64, 0, 3, 64)
    verdict, wait = m.decide(8, 64, queue_bucket, vm, tenant, 0, 1, pace_count=4)
    assert verdict.paced and wait == 5
    # A node that holds for a shorter demand and lets the candidate through adds neither pacing nor wait
    queue_bucket, vm, tenant = held_levels(64, 8192, 3, 1)
    verdict, wait = m.decide(8, 4096, m.Bucket(0, 0, 8192, 8192, 0), vm, tenant, 0, 1, pace_count=31)
    assert not verdict.queue_pass and not verdict.tenant_hold and not verdict.paced and wait == 1


def test_a_throttled_queue_beside_a_herd_keeps_its_exact_wait():
    # A herd under tenant 1 keeps the read lane's count at 31. Queue 50 of tenant 2 is short at its VM,
    # whose tenant refuses too, and both take its hold: it is not paced and returns at its refill.
    shaper = m.Shaper()
    shaper.pace_count[m.READ] = m.PACE_COUNT_MAX
    shaper.pace_slot[m.READ] = (100 + m.DECISION_LATENCY) >> (m.QUEUE_TICK_SHIFT + shaper.slot_shift)
    slow = m.NodeConfig(1024, m.inverse_of(1024), 200, 0, 2)
    for direction in m.DIRECTIONS:
        shaper.configure_vm(7, direction, slow)
        shaper.set_node_state(shaper.vm[direction][7], 0)
        shaper.configure_tenant(2, direction, m.NodeConfig(1024, m.inverse_of(1024), 200))
        shaper.set_node_state(shaper.tenant[direction][2], 0)
    shaper.configure_queue(50, full_queue_config(7))
    shaper.set_queue_state(50, m.READ, 4 * 8191)
    shaper.now = 100 + m.DECISION_LATENCY
    verdict, wait = shaper._decide(m.Candidate(m.READ, 50, 64, 100))
    # 4,096 bytes at 1,024 bytes per node tick are 4 node ticks, from tick 1 of a slot of 16
    assert verdict.vm_took_hold and verdict.tenant_took_hold and not verdict.paced and wait == 1
    assert shaper.pace_count[m.READ] == m.PACE_COUNT_MAX


def test_node_deficit_subtracts_the_ceiling():
    # A VM at -2,000 bytes with a 4,096-byte ceiling passes a 4,096-byte demand at 0 bytes, so it is
    # 2,000 bytes short, not 6,096: at 64 bytes per node tick that is 32 ticks, 4 slots of 8
    vm = m.Node(m.Bucket(-2000, 0, 64, 8192, 4096))
    tenant = m.Node(m.Bucket(8192, 0, 8192, 8192, 0))
    verdict, wait = m.decide(3, 4096, m.Bucket(8192, 0, 0, 8192, 0), vm, tenant, 0, 0)
    assert not verdict.vm_pass and verdict.vm_took_hold
    assert m.node_deficit(4096, -2000, 0, 4096) == 2000 and wait == 4
    # A candidate refused for the hold owes the holder's demand too, less the ceiling: 2,064 bytes are
    # 33 ticks
    verdict, wait = m.decide(4, 64, m.Bucket(8192, 0, 0, 8192, 0), vm, tenant, 0, 0)
    assert verdict.vm_hold and wait == 5
    # A tenant has no ceiling
    assert m.node_deficit(4096, -2000, 64) == 6160


def test_lane_counts_paced_refusals_per_slot():
    shaper = m.Shaper()
    vm_config = m.NodeConfig(8192, m.inverse_of(8192), 8000, 0, 1)
    tenant_config = m.NodeConfig(8192, m.inverse_of(8192), 8000)
    # Deep in debt at a high rate, so that every exact wait is one slot
    for direction in m.DIRECTIONS:
        shaper.configure_vm(0, direction, vm_config)
        shaper.set_node_state(shaper.vm[direction][0], 64 * 8000)
        shaper.configure_tenant(1, direction, tenant_config)
        shaper.set_node_state(shaper.tenant[direction][1], -100000)
    for queue in range(40):
        shaper.configure_queue(queue, full_queue_config(0))
        shaper.set_queue_state(queue, m.READ, 4 * 8191)
    waits = []
    for queue in range(40):
        shaper.now = 100 + queue
        waits.append(shaper._decide(m.Candidate(m.READ, queue, 1, shaper.now - m.DECISION_LATENCY))[1])
    # The first refusal takes the hold and is exempt; the other 39 are paced four by four up to 7
    assert waits[0] == 1 and shaper.pace_count[m.READ] == m.PACE_COUNT_MAX
    assert waits[1:] == [min(7, 1 + count // 4) for count in range(39)]
    assert shaper.pace_count[m.WRITE] == 0
    # A new slot starts the count again. The tenant is put back in debt, or it would pay queue 5 and
    # queue 0's demand together.
    shaper.now = 1 << (m.QUEUE_TICK_SHIFT + shaper.slot_shift)
    tenant = shaper.tenant[m.READ][1].bucket
    tenant.balance, tenant.time = -100000, m.node_tick(shaper.now)
    _, wait = shaper._decide(m.Candidate(m.READ, 5, 1, shaper.now - m.DECISION_LATENCY))
    assert wait == 1 and shaper.pace_count[m.READ] == 1


# Holds across configuration writes, and exact waits in the block

def test_configuration_writes_end_holds():
    shaper = m.Shaper()
    held = {("vm", m.READ, 1): 0x10, ("vm", m.WRITE, 2): 0x11, ("tenant", m.READ, 3): 0x12,
            ("tenant", m.WRITE, 4): 0x13}

    def node(kind, direction, index):
        return (shaper.vm if kind == "vm" else shaper.tenant)[direction][index]

    def hold_all():
        for (kind, direction, index), queue in held.items():
            shaper.set_node_state(node(kind, direction, index), 0, queue, True, 4)

    def holding():
        return {key for key in held if node(*key).hold_valid}

    # Tenant configuration writes and the state writes of other nodes and of queues keep every hold
    hold_all()
    for direction in m.DIRECTIONS:
        shaper.configure_tenant(3, direction, ample_node())
    shaper.set_node_state(shaper.vm[m.READ][9], 100)
    shaper.set_queue_state(0x10, m.READ, 100)
    assert holding() == set(held)
    # A VM or queue configuration word that keeps its parent ends no hold (a rate change, say)
    shaper.configure_vm(5, m.WRITE, ample_node(0))
    shaper.configure_queue(0x200, full_queue_config(0, rate=2048))
    assert holding() == set(held)
    # A VM configuration word that moves the VM ends the tenant holds of its own lane only
    shaper.configure_vm(5, m.WRITE, ample_node(7))
    assert holding() == set(held) - {("tenant", m.WRITE, 4)}
    shaper.configure_vm(5, m.READ, ample_node(7))
    assert holding() == {("vm", m.READ, 1), ("vm", m.WRITE, 2)}
    # A queue configuration word that moves the queue ends every VM and tenant hold of both lanes
    hold_all()
    shaper.configure_queue(0x200, full_queue_config(3))
    assert holding() == set()
    # A node state write still sets its own hold fields
    shaper.set_node_state(shaper.tenant[m.READ][3], 0, 0x12, True, 4)
    assert holding() == {("tenant", m.READ, 3)}


def record_decisions(shaper, direction=m.READ):
    """Log (queue, s0, granted, wait, verdict) of every decision of one direction."""
    log = []
    decide = shaper._decide

    def logged(candidate):
        verdict, wait = decide(candidate)
        if candidate.direction == direction:
            log.append((candidate.queue, candidate.s0, verdict.granted, wait, verdict))
        return verdict, wait

    shaper._decide = logged
    return log


def run_schedule(shaper, events, until):
    """Steps the block to cycle until, calling each event at its cycle before the step."""
    while shaper.now < until:
        for event in events.get(shaper.now, []):
            event()
        shaper.step()


def decisions_of(log, queue):
    return [(s0, granted, wait, verdict) for logged_queue, s0, granted, wait, verdict in log if logged_queue == queue]


def least_units(rate, slot_shift):
    return -(-m.node_burst_floor(rate, slot_shift) // 64)


def test_vm_write_ends_a_tenant_hold_left_by_a_parent_change():
    # Tenant 1 at 64 bytes per node tick holds for queue 0x00a's 64 units. VM 1 then moves to tenant 2,
    # so tenant 1 would hold for a queue that never decides there again, and queue 0x20b of VM 2 would
    # be refused for that hold long after tenant 1 is full.
    tenant = m.NodeConfig(64, m.inverse_of(64), least_units(64, 1) + 100)
    assert tenant.inverse == 4096 and m.node_limits_pass(tenant, 1)
    shaper = build({0x00a: full_queue_config(1), 0x20b: full_queue_config(2)},
                   {1: ample_node(1), 2: ample_node(1)}, {1: tenant, 2: ample_node()})
    shaper.set_node_state(shaper.tenant[m.READ][1], 0)
    log = record_decisions(shaper)
    held = []
    events = {
        0: [lambda: shaper.demand(m.READ, m.demand_word(0x00a, 64))],
        199: [lambda: held.append((shaper.tenant[m.READ][1].hold_valid, shaper.tenant[m.READ][1].hold_queue))],
        200: [lambda: [shaper.configure_vm(1, direction, ample_node(2)) for direction in m.DIRECTIONS]],
        13000: [lambda: held.append(shaper.tenant[m.READ][1].bucket.level_at(m.node_tick(13000))),
                lambda: shaper.demand(m.READ, m.demand_word(0x20b, 1))],
    }
    run_schedule(shaper, events, 13100)
    assert held == [(True, 0x00a), 64 * tenant.burst]
    first, second = decisions_of(log, 0x00a)
    assert not first[1] and first[3].tenant_took_hold and second[1]
    later = decisions_of(log, 0x20b)
    assert len(later) == 1 and later[0][1], later


def test_queue_write_ends_a_vm_hold_left_by_a_parent_change():
    # VM 1 at 64 bytes per node tick, empty, holds for queue 0x00a, which a queue configuration write
    # then moves to VM 3. Queue 0x00b of VM 1 is granted at its first decision once VM 1 can pay.
    vm = m.NodeConfig(64, m.inverse_of(64), least_units(64, 1), 0, 0)
    shaper = build({0x00a: full_queue_config(1), 0x00b: full_queue_config(1)}, {1: vm, 3: ample_node()},
                   {0: ample_node()})
    shaper.set_node_state(shaper.vm[m.READ][1], 0)
    log = record_decisions(shaper)
    events = {
        0: [lambda: shaper.demand(m.READ, m.demand_word(0x00a, 64))],
        100: [lambda: shaper.configure_queue(0x00a, full_queue_config(3))],
        300: [lambda: shaper.demand(m.READ, m.demand_word(0x00b, 1))],
    }
    run_schedule(shaper, events, 6000)
    first, second = decisions_of(log, 0x00a)
    assert not first[1] and first[3].vm_took_hold and second[1]
    assert shaper.vm[m.READ][1].bucket.level_at(m.node_tick(300)) >= 64
    other = decisions_of(log, 0x00b)
    assert len(other) == 1 and other[0][1], other


def test_longer_demands_that_the_tenant_can_pay_are_granted_at_once():
    # Read lane at slot_shift 0. Tenant 1 at 1,000 bytes per node tick, written to -3,000 bytes, holds for
    # queue 0x00a's one unit. From then on, 11 cycles before each slot boundary, a fresh queue asks for
    # one unit more than the last, 2 to 30 units. Each is granted at its first decision, the holder at
    # its return, and no demand waits while the tenant sits at its burst.
    tenant = m.NodeConfig(1000, m.inverse_of(1000), 205)
    assert tenant.inverse == 262 and least_units(1000, 0) == 205 and m.node_limits_pass(tenant, 0)
    fresh = {units: m.queue_id(1 + units % 2, 0x20 + units) for units in range(2, 31)}
    queues = {0x00a: full_queue_config(1)}
    queues.update({queue: full_queue_config(1) for queue in fresh.values()})
    shaper = build(queues, {1: ample_node(1)}, {1: tenant})
    shaper.slot_shift = 0
    shaper.set_node_state(shaper.tenant[m.READ][1], -3000)
    log = record_decisions(shaper)
    slot = 1 << m.QUEUE_TICK_SHIFT
    events = {0: [lambda: shaper.demand(m.READ, m.demand_word(0x00a, 1))]}
    for units, queue in fresh.items():
        events[(units - 1) * slot - 11] = [lambda queue=queue, units=units: shaper.demand(m.READ,
                                                                                          m.demand_word(queue, units))]
    bucket = shaper.tenant[m.READ][1].bucket
    waiting_at_burst = []
    decide = shaper._decide

    def watched(candidate):
        verdict, wait = decide(candidate)
        waiting = set(shaper.pending[m.READ]) - {candidate.queue} or (not verdict.granted)
        if waiting and bucket.balance + (64 * candidate.units if verdict.granted else 0) >= bucket.burst:
            waiting_at_burst.append(shaper.now)
        return verdict, wait

    shaper._decide = watched
    run_schedule(shaper, events, 30 * slot + 100)
    first, second = decisions_of(log, 0x00a)
    assert not first[1] and first[3].tenant_took_hold
    assert second[1] and second[0] == slot
    for units, queue in fresh.items():
        decisions = decisions_of(log, queue)
        assert len(decisions) == 1 and decisions[0][1], (units, decisions)
    assert shaper.counters.deferrals[m.READ] == 1
    assert waiting_at_burst == []


@pytest.mark.parametrize("offset", [380, 390, 400])
def test_a_vm_refusal_returns_when_the_vm_can_pay(offset):
    # VM 1 at 17 bytes per node tick, written to 900 bytes late in a slot of 8 node ticks, refuses 960
    # bytes: 60 bytes short, 4 ticks from tick 6, so it can pay in tick 10 of the slot after, and the
    # queue returns at the boundary after that
    vm = m.NodeConfig(17, m.inverse_of(17), least_units(17, 0), 0, 0)
    assert vm.inverse == 15420 and m.node_limits_pass(vm, 0)
    shaper = build({0x00a: full_queue_config(1)}, {1: vm}, {0: ample_node()})
    shaper.slot_shift = 0
    log = record_decisions(shaper)
    slot = 1 << m.QUEUE_TICK_SHIFT
    start = 2 * slot + offset
    events = {start: [lambda: shaper.set_node_state(shaper.vm[m.READ][1], 900),
                      lambda: shaper.demand(m.READ, m.demand_word(0x00a, 15))]}
    run_schedule(shaper, events, 6 * slot)
    first, second = decisions_of(log, 0x00a)
    assert not first[1] and not first[3].vm_pass and first[2] == 2
    assert second[0] == 4 * slot and second[1]


def test_a_queue_refusal_returns_when_the_queue_can_pay():
    # A queue at 1,000 bytes per queue tick written to 47 bytes early in a tick asks for 2,048 bytes:
    # 2,001 bytes short need 3 ticks, so at slot_shift 0 it returns after 3 slots and is granted
    limits = m.QueueLimits(1000, m.inverse_of(1000), -(-m.queue_burst_floor(1000, 0) // 4), 0)
    assert m.queue_limits_pass(limits, 0)
    shaper = build({0x00a: m.QueueConfig(limits, limits, 1)}, {1: ample_node()}, {0: ample_node()})
    shaper.slot_shift = 0
    log = record_decisions(shaper)
    slot = 1 << m.QUEUE_TICK_SHIFT
    start = 4 * slot + 20
    events = {start: [lambda: shaper.set_queue_state(0x00a, m.READ, 47),
                      lambda: shaper.demand(m.READ, m.demand_word(0x00a, 32))]}
    run_schedule(shaper, events, 10 * slot)
    first, second = decisions_of(log, 0x00a)
    assert not first[1] and not first[3].queue_pass and first[2] == 3
    assert second[0] == 7 * slot and second[1]


# Sweep schedule

def test_sweep_schedule_lead_force_and_gap():
    schedule = m.SweepSchedule()
    last_swept = {}
    gap = 0

    def run(cycles, wanted):
        nonlocal gap
        forced_at = []
        for _ in range(cycles):
            selected, swept, forced = schedule.step(wanted)
            assert not (selected and swept is not None)
            if forced:
                forced_at.append(schedule.cycle)
            if swept is not None:
                if swept in last_swept:
                    gap = max(gap, schedule.cycle - last_swept[swept])
                last_swept[swept] = schedule.cycle
        return forced_at

    # An idle bank runs 64 queues ahead, then keeps one sweep per 256 cycles
    assert run(200 * m.SWEEP_INTERVAL + 77, False) == []
    assert schedule.owed == -m.SWEEP_LEAD
    # Selected in every cycle: no selection lost for 191 whole intervals, then one in 256
    start = schedule.cycle
    forced_at = run(600 * m.SWEEP_INTERVAL, True)
    assert forced_at[0] - start > 191 * m.SWEEP_INTERVAL
    assert forced_at[0] - start <= 192 * m.SWEEP_INTERVAL
    assert all(later - earlier == m.SWEEP_INTERVAL for earlier, later in zip(forced_at, forced_at[1:]))
    # Two sweeps of one queue are at most one round plus 192 intervals apart, 114,688 cycles, which leaves
    # at least 16,384 cycles of the 131,072-cycle queue timestamp range
    assert gap <= 256 * m.SWEEP_INTERVAL + 192 * m.SWEEP_INTERVAL == 114688
    assert gap > 256 * m.SWEEP_INTERVAL + 190 * m.SWEEP_INTERVAL


def test_block_passes_over_a_bank_that_owes_sweeps():
    queues = {m.queue_id(0, index): full_queue_config(0) for index in range(32)}
    shaper = build(queues, {0: ample_node()}, {0: ample_node()})
    for queue in queues:
        shaper.demand(m.READ, m.demand_word(queue, 1))
    selections = []
    for cycle in range(400):
        if cycle == 100:
            # Busy by now: the next increment brings the count to +128
            shaper.sweep[0].owed = m.SWEEP_FORCE - 1
            shaper.sweep[0].cycle = m.SWEEP_INTERVAL * 8 - 50
        for _, word, _ in shaper.step():
            shaper.demand(m.READ, m.demand_word(get_queue(word), 1))
        selections.append(any(candidate.s0 == shaper.now - 1 for candidate, _, _ in shaper.pipeline))
    assert shaper.counters.forced_sweeps == 1 and shaper.sweep[0].owed == m.SWEEP_FORCE - 1
    assert selections[100:].count(False) == 1 and not selections[149]


# Whole block

def test_grant_latency_and_one_grant_per_demand():
    queues = {m.queue_id(bank, index): full_queue_config(0) for bank in range(m.NUM_BANKS) for index in range(16)}
    shaper = build(queues, {0: ample_node()}, {0: ample_node()})
    grants = run_engines(shaper, list(queues), lambda queue: 1, 600)
    assert len(grants) > 500
    for _, word, now in grants:
        assert now - m.get_field(word, 24, 8) & 0xFF >= m.GRANT_LATENCY
    assert all(latency in (0, m.WRITEBACK_LATENCY) for bank in shaper.latency for latency in bank)
    assert shaper.counters.grants[m.READ] >= len(grants)


def test_grants_leave_in_order_under_ready_toggling():
    queues = {m.queue_id(bank, index): full_queue_config(0) for bank in range(m.NUM_BANKS) for index in range(16)}
    shaper = build(queues, {0: ample_node()}, {0: ample_node()})
    generator = random.Random(3)
    grants = run_engines(shaper, list(queues), lambda queue: 1, 800,
                         ready=lambda: (generator.random() < 0.5, True))
    previous_move = -1
    for (_, word, now), (_, queue, units, s0) in zip(grants, shaper.grants):
        assert word == m.grant_word(queue, units, s0)
        assert now >= max(s0 + m.GRANT_LATENCY, previous_move + 1)
        previous_move = now


def test_forwarded_vm_keeps_its_refill():
    # One unit per cycle from a VM that refills one unit per cycle
    vm = m.NodeConfig(4096, m.inverse_of(4096), 1200, 0, 0)
    queues = {m.queue_id(bank, index): full_queue_config(3) for bank in range(m.NUM_BANKS) for index in range(12)}
    shaper = build(queues, {3: vm}, {0: ample_node()})
    grants = run_engines(shaper, list(queues), lambda queue: 1, 3000)
    late = [g for g in grants if g[2] >= 2000]
    assert len(late) >= 950


def test_hold_lets_a_large_demand_through():
    tenant = m.NodeConfig(256, m.inverse_of(256), 100, 0, 0)
    queues = {m.queue_id(0, 0): full_queue_config(1)}
    queues.update({m.queue_id(1 + index % (m.NUM_BANKS - 1), index): full_queue_config(2) for index in range(60)})
    shaper = build(queues, {1: ample_node(5), 2: ample_node(5)}, {5: tenant})
    shaper.slot_shift = 0
    for node in (shaper.tenant[m.READ][5],):
        node.bucket.balance = 0
    large = m.queue_id(0, 0)
    grants = run_engines(shaper, list(queues), lambda queue: 64 if queue == large else 1, 12000)
    # 4,096 bytes accrue in 16 node ticks once the hold stops other debits, and a refusal waits at most
    # 3 slots, so every large demand is granted within 6 slots of 512 cycles
    large_moves = [now for _, word, now in grants if get_queue(word) == large]
    assert len(large_moves) >= 5
    assert all(later - earlier <= 6 * 512 for earlier, later in zip([0] + large_moves, large_moves))


def test_equal_vm_and_tenant_let_a_large_demand_through():
    # A VM and its tenant with the same rate and burst refuse together. One 4 KiB queue in bank 0 and
    # four 64-byte queues in banks 1 and 2 demand without pause. The 4 KiB demand takes both holds at
    # a decision, 4,096 bytes accrue at 256 bytes per node tick in 16 node ticks (two slots of 512
    # cycles) once the holds stop other debits, and a refusal waits at most 3 slots, so every 4 KiB
    # demand is granted within 6 slots of moving, as in the tenant-only hold case.
    node = m.NodeConfig(256, m.inverse_of(256), 100, 0, 6)
    large = m.queue_id(0, 10)
    queues = {large: full_queue_config(1)}
    queues.update({m.queue_id(1 + index % 2, 20 + index): full_queue_config(1) for index in range(4)})
    shaper = build(queues, {1: node}, {6: node})
    shaper.slot_shift = 0
    for direction in m.DIRECTIONS:
        for level in (shaper.vm[direction][1], shaper.tenant[direction][6]):
            level.bucket.balance = 0
    assert m.node_limits_pass(node, 0) and node.burst == -(-m.node_burst_floor(256, 0) // 64)
    grants = run_engines(shaper, list(queues)[1:] + [large], lambda queue: 64 if queue == large else 1, 12000)
    large_moves = [now for _, word, now in grants if get_queue(word) == large]
    assert len(large_moves) >= 5, f"{len(large_moves)} grants of the 4 KiB demand in 12,000 cycles"
    assert all(later - earlier <= 6 * 512 for earlier, later in zip([0] + large_moves, large_moves))


def test_bank_count_range():
    for count in (m.MIN_BANKS, m.MAX_BANKS):
        assert m.Shaper(count).num_banks == count
    for count in (m.MIN_BANKS - 1, m.MAX_BANKS + 1):
        with pytest.raises(AssertionError):
            m.Shaper(count)


def test_second_demand_and_bad_bank_are_counted():
    queue = m.queue_id(2, 9)
    config = full_queue_config(0)
    shaper = build({queue: config}, {0: ample_node()}, {0: ample_node()})
    shaper.set_queue_state(queue, m.READ, -4090)
    shaper.demand(m.READ, m.demand_word(queue, 1))
    for _ in range(40):
        shaper.step()
    assert shaper.counters.deferrals[m.READ] == 1
    shaper.demand(m.READ, m.demand_word(queue, 2))
    shaper.demand(m.WRITE, m.demand_word(m.queue_id(m.NUM_BANKS, 0), 1))
    for _ in range(10):
        shaper.step()
    assert shaper.counters.second_demand == [1, 0]
    assert shaper.counters.bad_bank == [0, 1]


def test_rewritten_queue_word_keeps_the_holds():
    # The hold example under rate updates: a 64-unit demand among a hundred 1-unit ones of one tenant at
    # 128 bytes per node tick, with an idle queue's word rewritten unchanged once per slot. Holds end
    # only when a parent moves, so the updates must not take the large demand's turns.
    def run(rewrite):
        shaper = m.Shaper()
        slot = 512 << shaper.slot_shift
        big = m.queue_id(0, 0)
        small = [m.queue_id(1 + index % 2, index // 2) for index in range(100)]
        idle = m.queue_id(0, 200)
        limits = m.QueueLimits(60000, m.inverse_of(60000), 32767, 0)
        for queue in [big, idle] + small:
            shaper.configure_queue(queue, m.QueueConfig(limits, limits, 0))
        shaper.configure_vm(0, m.READ, m.NodeConfig(16000, m.inverse_of(16000), 32000, 0, 0))
        shaper.configure_tenant(0, m.READ, m.NodeConfig(128, m.inverse_of(128), least_units(128, 1)))
        shaper.demand(m.READ, m.demand_word(big, 64))
        for queue in small:
            shaper.demand(m.READ, m.demand_word(queue, 1))
        big_grants, seen = 0, 0
        for cycle in range(30 * slot):
            if rewrite and cycle % slot == slot - 1:
                shaper.configure_queue(idle, m.QueueConfig(limits, limits, 0))
            shaper.step()
            for direction, queue, units, _ in shaper.grants[seen:]:
                big_grants += queue == big
                shaper.demand(direction, m.demand_word(queue, units))
            seen = len(shaper.grants)
        return big_grants

    quiet = run(False)
    assert quiet >= 10
    assert run(True) == quiet
