"""Reference model of the Albertite-SHP shaper, as seen at its ports."""

from collections import deque
from dataclasses import dataclass, field

# Sizes
NUM_BANKS = 3
MIN_BANKS = 3
MAX_BANKS = 8
QUEUES_PER_BANK = 256
VMS = 256
TENANTS = 64
MAX_DEMAND_BYTES = 4096

# Time base
QUEUE_TICK_SHIFT = 9
QUEUE_TIME_BITS = 8
NODE_TICK_SHIFT = 6
NODE_TIME_BITS = 20
AGE_EPOCH_SHIFT = 24
SLOT_SHIFT_MAX = 4
SLOT_SHIFT_RESET = 1

# Balance widths, two's complement
QUEUE_BALANCE_BITS = 18
NODE_BALANCE_BITS = 23

# Fixed latencies, in cycles after selection
DECISION_LATENCY = 9
GRANT_LATENCY = 10
WAIT_LATENCY = 10
WRITEBACK_LATENCY = 12
QUEUE_REFILL_OFFSET = 3
INIT_CYCLES = 256

# Configuration packets
OPCODE_READ = 1
OPCODE_WRITE = 2
OPCODE_WRITE_WIDE = 3
TARGET_REGISTER = 0
TARGET_QUEUE_CONFIG = 1
TARGET_QUEUE_STATE = 2
TARGET_VM_CONFIG = 3
TARGET_VM_STATE = 4
TARGET_TENANT_CONFIG = 5
TARGET_TENANT_STATE = 6
STATUS_OK = 0
STATUS_REFUSED = 1
STATUS_INVALID = 2

READ = 0
WRITE = 1
DIRECTIONS = (READ, WRITE)


# Bit fields

def get_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def put_field(value, low, width):
    assert 0 <= value < (1 << width), (value, width)
    return value << low


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def to_unsigned(value, width):
    assert -(1 << (width - 1)) <= value < (1 << (width - 1)), (value, width)
    return value & ((1 << width) - 1)


INVERSE_SATURATED = (1 << 14) - 1


def inverse_of(rate):
    # The field holds 14 bits, so rates below 17 get the largest inverse
    if rate == 0:
        return 0
    return min((1 << 18) // rate, INVERSE_SATURATED)


# Demand and grant words

def queue_id(bank, index):
    return (bank << 8) | index


def demand_word(queue, units):
    assert 1 <= units <= 64
    return put_field(queue, 0, 11) | put_field(units - 1, 16, 6)


def decode_demand(word):
    return get_field(word, 0, 11), get_field(word, 16, 6) + 1


def grant_word(queue, units, stamp):
    return put_field(queue, 0, 11) | put_field(units - 1, 16, 6) | put_field(stamp & 0xFF, 24, 8)


def grant_word_problems(word, num_banks=NUM_BANKS):
    problems = []
    for low, width in ((11, 5), (22, 2), (32, 32)):
        if get_field(word, low, width):
            problems.append(f"bits [{low + width - 1}:{low}] not zero")
    if get_field(word, 8, 3) >= num_banks:
        problems.append("bank out of range")
    return problems


# Configuration words

@dataclass
class QueueLimits:
    rate: int = 0
    inverse: int = 0
    burst: int = 0
    ceiling: int = 0

    def word(self):
        return (put_field(self.rate, 0, 16) | put_field(self.inverse, 16, 14)
                | put_field(self.burst, 30, 15) | put_field(self.ceiling, 45, 15))

    @staticmethod
    def from_word(word):
        return QueueLimits(get_field(word, 0, 16), get_field(word, 16, 14),
                           get_field(word, 30, 15), get_field(word, 45, 15))


@dataclass
class QueueConfig:
    read: QueueLimits = field(default_factory=QueueLimits)
    write: QueueLimits = field(default_factory=QueueLimits)
    parent_vm: int = 0

    def word(self):
        return self.read.word() | (self.write.word() << 60) | put_field(self.parent_vm, 120, 8)

    @staticmethod
    def from_word(word):
        return QueueConfig(QueueLimits.from_word(get_field(word, 0, 60)),
                           QueueLimits.from_word(get_field(word, 60, 60)),
                           get_field(word, 120, 8))

    def limits(self, direction):
        return self.write if direction == WRITE else self.read


@dataclass
class NodeConfig:
    rate: int = 0
    inverse: int = 0
    burst: int = 0
    ceiling: int = 0
    parent: int = 0

    def vm_word(self):
        return (put_field(self.rate, 0, 14) | put_field(self.inverse, 14, 14)
                | put_field(self.burst, 28, 15) | put_field(self.ceiling, 43, 15)
                | put_field(self.parent, 58, 6))

    def tenant_word(self):
        return put_field(self.rate, 0, 14) | put_field(self.inverse, 14, 14) | put_field(self.burst, 28, 15)

    @staticmethod
    def from_vm_word(word):
        return NodeConfig(get_field(word, 0, 14), get_field(word, 14, 14), get_field(word, 28, 15),
                          get_field(word, 43, 15), get_field(word, 58, 6))

    @staticmethod
    def from_tenant_word(word):
        return NodeConfig(get_field(word, 0, 14), get_field(word, 14, 14), get_field(word, 28, 15))


def queue_half_word(balance, time_tick, length_units=1):
    return (to_unsigned(balance, QUEUE_BALANCE_BITS) | put_field(time_tick % 256, 18, 8)
            | put_field(length_units - 1, 26, 6))


def decode_queue_half(word):
    return (to_signed(get_field(word, 0, 18), 18), get_field(word, 18, 8), get_field(word, 26, 6) + 1)


def node_state_word(balance, time_tick, hold_queue=0, hold_valid=False, hold_units=1, hold_epoch=0):
    return (to_unsigned(balance, NODE_BALANCE_BITS) | put_field(time_tick % (1 << 20), 23, 20)
            | put_field(hold_queue, 43, 11) | put_field(int(hold_valid), 54, 1)
            | put_field(hold_units - 1, 55, 6) | put_field(hold_epoch, 61, 3))


def decode_node_state(word):
    """Returns (balance, time, hold queue, hold valid, hold units, hold epoch)."""
    return (to_signed(get_field(word, 0, 23), 23), get_field(word, 23, 20),
            get_field(word, 43, 11), bool(get_field(word, 54, 1)), get_field(word, 55, 6) + 1,
            get_field(word, 61, 3))


# Configuration checks

FILL_TICKS_SHIFT = 19
SLOW_RATE_MAX = 16
QUEUE_REFILL_SLOTS = 1
NODE_REFILL_SLOTS = 8
WAIT_SLOTS_MAX = 7


def refill_slots(rate, slots):
    """Slots of refill room that a burst needs; the saturated rates always wait seven slots."""
    return slots * WAIT_SLOTS_MAX if 1 <= rate <= SLOW_RATE_MAX else slots


def queue_burst_floor(rate, slot_shift):
    return MAX_DEMAND_BYTES + rate * (1 + (refill_slots(rate, QUEUE_REFILL_SLOTS) << slot_shift))


def node_burst_floor(rate, slot_shift):
    return MAX_DEMAND_BYTES + rate * (1 + (refill_slots(rate, NODE_REFILL_SLOTS) << slot_shift))


def queue_limits_pass(limits, slot_shift):
    return (4 * limits.burst >= queue_burst_floor(limits.rate, slot_shift)
            and limits.inverse == inverse_of(limits.rate))


def node_limits_pass(limits, slot_shift, has_ceiling=True):
    """VM limits (has_ceiling) or tenant limits, as a NodeConfig."""
    burst_bytes = 64 * limits.burst
    floor_bytes = 64 * limits.ceiling if has_ceiling else 0
    if burst_bytes < node_burst_floor(limits.rate, slot_shift):
        return False
    # A VM that borrowed to its ceiling must fill within half the timestamp range too
    if limits.rate != 0 and burst_bytes + floor_bytes > limits.rate << FILL_TICKS_SHIFT:
        return False
    return limits.inverse == inverse_of(limits.rate)


def queue_config_pass(word, slot_shift):
    config = QueueConfig.from_word(word)
    return queue_limits_pass(config.read, slot_shift) and queue_limits_pass(config.write, slot_shift)


def vm_config_pass(read_word, write_word, slot_shift):
    return all(node_limits_pass(NodeConfig.from_vm_word(w), slot_shift) for w in (read_word, write_word))


def tenant_config_pass(word, slot_shift):
    return node_limits_pass(NodeConfig.from_tenant_word(word), slot_shift, has_ceiling=False)


class ConfigWrites:
    """Statuses of configuration and register writes since reset.

    slot_shift (register 1) can be written until the first accepted queue, VM
    or tenant configuration word, and every write of it is refused after that.
    """

    def __init__(self):
        self.slot_shift = SLOT_SHIFT_RESET
        self.configured = False
        self.refused = 0

    def _status(self, passed):
        if not passed:
            self.refused += 1
            return STATUS_REFUSED
        return STATUS_OK

    def write_slot_shift(self, value):
        status = self._status(value <= SLOT_SHIFT_MAX and not self.configured)
        if status == STATUS_OK:
            self.slot_shift = value
        return status

    def _configuration(self, passed):
        status = self._status(passed)
        self.configured |= status == STATUS_OK
        return status

    def write_queue_config(self, word):
        return self._configuration(queue_config_pass(word, self.slot_shift))

    def write_vm_config(self, read_word, write_word):
        return self._configuration(vm_config_pass(read_word, write_word, self.slot_shift))

    def write_tenant_config(self, word):
        return self._configuration(tenant_config_pass(word, self.slot_shift))


# Configuration packets

def request_beat(opcode, target, tag, address, data=0, lane=0):
    return (put_field(opcode, 124, 4) | put_field(target, 120, 4) | put_field(tag, 112, 8)
            | put_field(lane, 96, 1) | put_field(address, 64, 32) | put_field(data, 0, 64))


def decode_request(beat):
    return {"opcode": get_field(beat, 124, 4), "target": get_field(beat, 120, 4),
            "tag": get_field(beat, 112, 8), "lane": get_field(beat, 96, 1),
            "address": get_field(beat, 64, 32), "data": get_field(beat, 0, 64)}


def response_beat(status, target, tag, data=0):
    return put_field(status, 124, 4) | put_field(target, 120, 4) | put_field(tag, 112, 8) | put_field(data, 0, 64)


# Buckets

@dataclass
class Bucket:
    balance: int = 0
    time: int = 0
    rate: int = 0
    burst: int = 0
    ceiling: int = 0

    def level_at(self, tick):
        assert tick >= self.time, (tick, self.time)
        return min(self.burst, self.balance + self.rate * (tick - self.time))

    def refill(self, tick):
        self.balance = self.level_at(tick)
        self.time = tick


def refill_wrapped(balance, stored_time, tick, rate, burst, time_bits):
    """Refill as the hardware does it, with the elapsed time taken modulo the range."""
    elapsed = (tick - stored_time) % (1 << time_bits)
    return min(burst, balance + rate * elapsed), tick % (1 << time_bits)


def queue_tick(now):
    return now >> QUEUE_TICK_SHIFT


def node_tick(now):
    return now >> NODE_TICK_SHIFT


def slot_of(now, slot_shift):
    return (now >> (QUEUE_TICK_SHIFT + slot_shift)) & 7


# Grant rules

@dataclass
class Verdict:
    queue_pass: bool
    vm_pass: bool
    tenant_pass: bool
    # The node refuses the candidate for a hold
    vm_hold: bool = False
    tenant_hold: bool = False
    vm_took_hold: bool = False
    tenant_took_hold: bool = False
    paced: bool = False

    @property
    def granted(self):
        return self.queue_pass and self.vm_pass and self.tenant_pass and not (self.vm_hold or self.tenant_hold)


def token_rules(length_bytes, queue_balance, vm_balance, tenant_balance, queue_ceiling, vm_ceiling):
    tenant_pass = tenant_balance >= length_bytes
    vm_pass = vm_balance >= length_bytes or vm_balance - length_bytes >= -vm_ceiling
    queue_pass = queue_balance >= length_bytes or (
        queue_balance - length_bytes >= -queue_ceiling and vm_balance >= length_bytes)
    return Verdict(queue_pass, vm_pass, tenant_pass)


def slot_positions(now_s0, slot_shift):
    """Refill ticks of the queue level and of the nodes, less the first tick of the slot that holds S12.

    Returns (queue position, node position, queue ticks per slot, node ticks per slot).
    """
    slot = (now_s0 + WRITEBACK_LATENCY) >> (QUEUE_TICK_SHIFT + slot_shift)
    node_slot_shift = slot_shift + QUEUE_TICK_SHIFT - NODE_TICK_SHIFT
    queue_position = queue_tick(now_s0 + QUEUE_REFILL_OFFSET) - (slot << slot_shift)
    node_position = node_tick(now_s0 + DECISION_LATENCY) - (slot << node_slot_shift)
    return queue_position, node_position, 1 << slot_shift, 1 << node_slot_shift


def level_wait(deficit, rate, position, slot_ticks):
    """Slots until the first boundary at or after the tick in which one refusing level can pay.

    The level refills rate bytes per tick of its own from its refill tick, which
    stands position ticks after the first tick of the slot that holds S12.
    """
    # Rate 0 and the slowest rates come back after the longest wait
    if rate <= SLOW_RATE_MAX:
        return WAIT_SLOTS_MAX
    ticks = -(-max(0, deficit) // rate)
    return min(WAIT_SLOTS_MAX, max(1, -(-(ticks + position) // slot_ticks)))


def wait_slots(refusals):
    """refusals: (deficit bytes, rate, position, ticks per slot) of every refusing level."""
    return max(level_wait(*refusal) for refusal in refusals)


# Retry pacing
PACE_COUNT_MAX = 31


def pace_floor(count):
    """Least wait of a paced refusal, from the lane's count of paced refusals before it in the slot."""
    return min(WAIT_SLOTS_MAX, 1 + (count >> 2))


# Hold epochs
HOLD_EPOCH_NONE = 0
HOLD_EPOCH_LAST = 7

# Which VMs a tenant that holds asks for its held demand: every candidate's (release 2.4), or only where
# the hold epochs say that the candidate may share the holder's VM
VM_TERM_EVERY_CANDIDATE = "every candidate"
VM_TERM_HOLDER_VM = "holder's VM"


def next_tenant_epoch(epoch):
    assert HOLD_EPOCH_NONE <= epoch <= HOLD_EPOCH_LAST, epoch
    return 1 if epoch == HOLD_EPOCH_LAST else epoch + 1


def holder_vm(tenant_epoch, vm_epoch):
    """The candidate's VM may be the one whose queue holds the tenant."""
    return tenant_epoch == HOLD_EPOCH_NONE or vm_epoch == tenant_epoch


@dataclass
class Node:
    bucket: Bucket = field(default_factory=Bucket)
    parent: int = 0
    hold_valid: bool = False
    hold_queue: int = 0
    hold_units: int = 1
    hold_epoch: int = HOLD_EPOCH_NONE


def node_deficit(length_bytes, balance, held_bytes=0, ceiling=0):
    """Deficit at a VM or tenant; held_bytes is the demand that the node must pay first, else 0."""
    return max(0, length_bytes + held_bytes - ceiling - balance)


def decide(queue, length_bytes, queue_bucket, vm, tenant, now_s0, slot_shift, pace_count=0,
           vm_term=VM_TERM_HOLDER_VM):
    """Decision of a candidate selected in cycle now_s0; updates the buckets, holds and hold epochs.

    Every level waits at its bucket's rate. pace_count is the lane's count of
    paced decisions in the current slot before this one. vm_term
    VM_TERM_EVERY_CANDIDATE gives the rule of release 2.4, which keeps no
    epochs. Returns (verdict, wait in slots or 0); verdict.paced tells the
    caller to step the count.
    """
    queue_bucket.refill(queue_tick(now_s0 + QUEUE_REFILL_OFFSET))
    vm.bucket.refill(node_tick(now_s0 + DECISION_LATENCY))
    tenant.bucket.refill(node_tick(now_s0 + DECISION_LATENCY))
    q_balance, v_balance, t_balance = queue_bucket.balance, vm.bucket.balance, tenant.bucket.balance
    verdict = token_rules(length_bytes, q_balance, v_balance, t_balance, queue_bucket.ceiling, vm.bucket.ceiling)
    units = length_bytes // 64
    nodes = {"vm": vm, "tenant": tenant}
    token_pass = {"vm": verdict.vm_pass, "tenant": verdict.tenant_pass}

    # Holds before the decision. A node that holds for another queue still pays a longer candidate that it
    # can pay, or any candidate that leaves it the held demand (L + H - C), and keeps its holder. Where the
    # candidate may share the holder's VM, the tenant also needs that VM to keep the tenant's held demand.
    # Otherwise the holder's siblings would spend the VM while the tenant saves up.
    held_other = {name: node.hold_valid and node.hold_queue != queue for name, node in nodes.items()}
    longer = {name: units > node.hold_units for name, node in nodes.items()}
    held_bytes = {name: 64 * node.hold_units for name, node in nodes.items()}
    asks_vm = vm_term == VM_TERM_EVERY_CANDIDATE or holder_vm(tenant.hold_epoch, vm.hold_epoch)
    vm_keeps_tenant_held = v_balance >= length_bytes + held_bytes["tenant"] - vm.bucket.ceiling
    pays_both = {"vm": v_balance >= length_bytes + held_bytes["vm"] - vm.bucket.ceiling,
                 "tenant": (t_balance >= length_bytes + held_bytes["tenant"]
                            and (vm_keeps_tenant_held or not asks_vm))}
    refuses_for_hold = {name: held_other[name] and not ((longer[name] and token_pass[name]) or pays_both[name])
                        for name in nodes}
    verdict.vm_hold, verdict.tenant_hold = refuses_for_hold["vm"], refuses_for_hold["tenant"]

    # Hold update: a node that held for this queue lets go, then may take it again. A node short of
    # tokens is taken when the queue level passes and the other node does not refuse for a hold; a held
    # node only by a longer demand. Where both nodes hold for other queues, one queue or two, a demand
    # longer than both held ones takes both over together, since each node would block the other's.
    take_both_over = held_other["vm"] and held_other["tenant"] and longer["vm"] and longer["tenant"]
    other = {"vm": "tenant", "tenant": "vm"}
    took = {name: (verdict.queue_pass and (not refuses_for_hold[other[name]] or take_both_over)
                   and not token_pass[name] and (not held_other[name] or longer[name])) for name in nodes}
    for name, node in nodes.items():
        if node.hold_valid and node.hold_queue == queue:
            node.hold_valid = False
        if took[name]:
            node.hold_valid, node.hold_queue, node.hold_units = True, queue, units
    verdict.vm_took_hold, verdict.tenant_took_hold = took["vm"], took["tenant"]

    # Hold epochs. A take counts the tenant's epoch on and marks the candidate's VM with it. The VM keeps
    # its epoch while the tenant still holds for another queue under that epoch.
    if vm_term == VM_TERM_HOLDER_VM:
        if took["tenant"]:
            tenant.hold_epoch = vm.hold_epoch = next_tenant_epoch(tenant.hold_epoch)
        elif not (held_other["tenant"] and vm.hold_epoch == tenant.hold_epoch):
            vm.hold_epoch = HOLD_EPOCH_NONE

    if verdict.granted:
        for bucket in (queue_bucket, vm.bucket, tenant.bucket):
            bucket.balance -= length_bytes
        return verdict, 0

    # A refusing node that holds for another queue after the decision must pay the holder first
    queue_position, node_position, queue_slot_ticks, node_slot_ticks = slot_positions(now_s0, slot_shift)
    refusals = []
    if not verdict.queue_pass:
        refusals.append((length_bytes - q_balance, queue_bucket.rate, queue_position, queue_slot_ticks))
    for name, balance, ceiling in (("vm", v_balance, vm.bucket.ceiling), ("tenant", t_balance, 0)):
        if token_pass[name] and not refuses_for_hold[name]:
            continue
        held = held_bytes[name] if held_other[name] and not took[name] else 0
        refusals.append((node_deficit(length_bytes, balance, held, ceiling), nodes[name].bucket.rate,
                         node_position, node_slot_ticks))
    wait = wait_slots(refusals)

    # Only a refusal for a hold that stays with another queue is paced
    verdict.paced = any(refuses_for_hold[name] and not took[name] for name in nodes)
    if verdict.paced:
        wait = max(wait, pace_floor(pace_count))
    return verdict, wait


# Sweep schedule of a bank

SWEEP_INTERVAL = 256
SWEEP_LEAD = 64
SWEEP_FORCE = 128


class SweepSchedule:
    """Signed count of the sweeps that one bank owes against its schedule.

    The count grows by one every 256 cycles and falls by one with each sweep. A
    free cycle sweeps while the count is above -64, and a count of +128 forces a
    free cycle. The phase of the increments and the order of an increment and a
    sweep in one cycle are the model's own choices.
    """

    def __init__(self, queues=QUEUES_PER_BANK):
        self.queues = queues
        self.owed = 0
        self.cycle = 0
        self.index = 0

    def start_cycle(self):
        self.cycle += 1
        if self.cycle % SWEEP_INTERVAL == 0:
            self.owed += 1

    @property
    def force_due(self):
        return self.owed >= SWEEP_FORCE

    def end_cycle(self, selected):
        """Returns the swept queue, or None; a bank that is selected does not sweep."""
        if selected or not (self.force_due or self.owed > -SWEEP_LEAD):
            return None
        swept = self.index
        self.index = (self.index + 1) % self.queues
        self.owed -= 1
        return swept

    def step(self, wanted):
        """One cycle in which the allocator would (wanted) or would not select the bank.

        Returns (selected, swept queue or None, forced).
        """
        self.start_cycle()
        forced = wanted and self.force_due
        selected = wanted and not forced
        return selected, self.end_cycle(selected), forced


# Counters

def saturate(value, width):
    return min(value, (1 << width) - 1)


@dataclass
class Counters:
    second_demand: list = field(default_factory=lambda: [0, 0])
    bad_bank: list = field(default_factory=lambda: [0, 0])
    refused: int = 0
    invalid: int = 0
    grants: list = field(default_factory=lambda: [0, 0])
    deferrals: list = field(default_factory=lambda: [0, 0])
    forced_sweeps: int = 0

    def register(self, number):
        if number == 3:
            return (saturate(self.second_demand[0], 16) | saturate(self.second_demand[1], 16) << 16
                    | saturate(self.bad_bank[0], 16) << 32 | saturate(self.bad_bank[1], 16) << 48)
        if number == 4:
            return saturate(self.refused, 16) | saturate(self.invalid, 16) << 16
        if number == 5:
            return saturate(self.grants[0], 32) | saturate(self.grants[1], 32) << 32
        if number == 6:
            return saturate(self.deferrals[0], 32) | saturate(self.deferrals[1], 32) << 32
        if number == 7:
            return saturate(self.forced_sweeps, 32)
        raise KeyError(number)


# Cycle model of the whole block

@dataclass
class Candidate:
    direction: int
    queue: int
    units: int
    s0: int


class Shaper:
    """Cycle model with a simple selection policy of its own.

    Only the port timing that the specification fixes is exact: a grant is
    visible 10 cycles after its selection (grant FIFO empty, ready high) and
    its write-back lands 12 cycles after it. A bank alternates between its
    FIFO head and its ready queues as specified, but the ingress delay, the
    order of the banks, the order of the ready queues and the phase of each
    bank's sweep schedule are the model's own choices, which the specification
    leaves free.
    """

    INGRESS_DELAY = 2
    CONFIG_DELAY = 16

    def __init__(self, num_banks=NUM_BANKS, vm_term=VM_TERM_HOLDER_VM):
        assert MIN_BANKS <= num_banks <= MAX_BANKS, num_banks
        self.num_banks = num_banks
        self.vm_term = vm_term
        self.now = 0
        self.slot_shift = SLOT_SHIFT_RESET
        self.counters = Counters()
        count = num_banks * QUEUES_PER_BANK
        self.queue_config = [QueueConfig() for _ in range(count)]
        self.queue_bucket = [[Bucket() for _ in range(count)] for _ in DIRECTIONS]
        self.vm_config = [[NodeConfig() for _ in range(VMS)] for _ in DIRECTIONS]
        self.vm = [[Node() for _ in range(VMS)] for _ in DIRECTIONS]
        self.tenant = [[Node() for _ in range(TENANTS)] for _ in DIRECTIONS]
        self.pending = [dict() for _ in DIRECTIONS]
        self.in_flight = [set() for _ in DIRECTIONS]
        self.fifo = [[deque() for _ in range(num_banks)] for _ in DIRECTIONS]
        self.ready = [[deque() for _ in range(num_banks)] for _ in DIRECTIONS]
        self.calendar = [[[set() for _ in range(8)] for _ in range(num_banks)] for _ in DIRECTIONS]
        self.arrivals = deque()
        self.pipeline = []
        self.grant_fifo = [deque() for _ in DIRECTIONS]
        self.grant_port = [None, None]
        self.latency = [[0, 0] for _ in range(num_banks)]
        self.grants = []
        self.last_bank = [0, 0]
        self.ready_turn = [[False] * num_banks for _ in DIRECTIONS]
        self.sweep = [SweepSchedule() for _ in range(num_banks)]
        self.pace_count = [0, 0]
        self.pace_slot = [None, None]

    # Configuration, applied directly
    def end_holds(self, directions, levels):
        for direction in directions:
            for level in levels:
                for node in level[direction]:
                    node.hold_valid = False

    def configure_queue(self, queue, config):
        # A queue moved to another VM ends every VM and tenant hold of both lanes
        if config.parent_vm != self.queue_config[queue].parent_vm:
            self.end_holds(DIRECTIONS, (self.vm, self.tenant))
        self.queue_config[queue] = config
        for direction in DIRECTIONS:
            bucket = self.queue_bucket[direction][queue]
            limits = config.limits(direction)
            bucket.rate, bucket.burst, bucket.ceiling = limits.rate, 4 * limits.burst, 4 * limits.ceiling

    def set_queue_state(self, queue, direction, balance):
        bucket = self.queue_bucket[direction][queue]
        bucket.balance, bucket.time = balance, queue_tick(self.now)

    def configure_vm(self, vm, direction, config):
        # A VM moved to another tenant ends every tenant hold of the lane
        if config.parent != self.vm_config[direction][vm].parent:
            self.end_holds((direction,), (self.tenant,))
        self.vm_config[direction][vm] = config
        node = self.vm[direction][vm]
        node.parent = config.parent
        node.bucket.rate, node.bucket.burst, node.bucket.ceiling = config.rate, 64 * config.burst, 64 * config.ceiling

    def configure_tenant(self, tenant, direction, config):
        node = self.tenant[direction][tenant]
        node.bucket.rate, node.bucket.burst, node.bucket.ceiling = config.rate, 64 * config.burst, 0

    def is_tenant(self, node):
        return any(node is tenant for lane in self.tenant for tenant in lane)

    def set_node_state(self, node, balance, hold_queue=0, hold_valid=False, hold_units=1):
        # A tenant's write keeps its epoch only where it names the holder that the tenant still has, as a
        # read-modify-write of the balance does (a hold that a configuration write ended counts as none).
        # Any other write leaves the holder's VM unknown until the next take. A VM keeps its epoch, which
        # belongs to the tenant's hold, so a VM rewritten while its queue holds the tenant is still asked for
        # the tenant's held demand.
        same_holder = node.hold_valid and hold_valid and node.hold_queue == hold_queue
        node.bucket.balance, node.bucket.time = balance, node_tick(self.now)
        node.hold_valid, node.hold_queue, node.hold_units = hold_valid, hold_queue, hold_units
        if self.is_tenant(node) and not same_holder:
            node.hold_epoch = HOLD_EPOCH_NONE

    def write_node_state(self, node, word):
        """State write of a VM or tenant word, whose hold epoch bits [63:61] are not taken."""
        balance, time_tick, hold_queue, hold_valid, hold_units, _ = decode_node_state(word)
        self.set_node_state(node, balance, hold_queue, hold_valid, hold_units)
        # The written time counts modulo the timestamp range, back from the current tick
        now_tick = node_tick(self.now)
        node.bucket.time = now_tick - (now_tick - time_tick) % (1 << NODE_TIME_BITS)

    def read_node_state(self, node):
        bucket = node.bucket
        return node_state_word(bucket.balance, bucket.time, node.hold_queue, node.hold_valid, node.hold_units,
                               node.hold_epoch)

    # Ports
    def demand(self, direction, word):
        queue, units = decode_demand(word)
        self.arrivals.append((self.now + self.INGRESS_DELAY, direction, queue, units))

    def step(self, grant_ready=(True, True)):
        """Advance one cycle; returns the grant words that moved in it."""
        moved = []
        for direction in DIRECTIONS:
            word = self.grant_port[direction]
            if word is not None and grant_ready[direction]:
                moved.append((direction, word, self.now))
                self.grant_port[direction] = None

        self._arrive()
        self._drain_slot()
        self._retire()
        self._select()

        for direction in DIRECTIONS:
            if self.grant_port[direction] is None and self.grant_fifo[direction]:
                self.grant_port[direction] = self.grant_fifo[direction].popleft()
        self.now += 1
        return moved

    def _arrive(self):
        while self.arrivals and self.arrivals[0][0] <= self.now:
            _, direction, queue, units = self.arrivals.popleft()
            bank = queue >> 8
            if bank >= self.num_banks:
                self.counters.bad_bank[direction] += 1
                continue
            self.fifo[direction][bank].append((queue, units))

    def _drain_slot(self):
        if self.now % (1 << (QUEUE_TICK_SHIFT + self.slot_shift)):
            return
        slot = slot_of(self.now, self.slot_shift)
        for direction in DIRECTIONS:
            for bank in range(self.num_banks):
                for queue in sorted(self.calendar[direction][bank][slot]):
                    self.ready[direction][bank].append(queue)
                self.calendar[direction][bank][slot] = set()

    def _retire(self):
        keep = []
        for stage in self.pipeline:
            candidate, verdict, wait = stage
            age = self.now - candidate.s0
            direction, queue = candidate.direction, candidate.queue
            bank = queue >> 8
            if age == DECISION_LATENCY:
                verdict, wait = self._decide(candidate)
                stage = (candidate, verdict, wait)
            if age == GRANT_LATENCY and verdict.granted:
                self.grant_fifo[direction].append(grant_word(queue, candidate.units, candidate.s0))
                self.grants.append((direction, queue, candidate.units, candidate.s0))
            if age == WRITEBACK_LATENCY:
                self.in_flight[direction].discard(queue)
                self.latency[bank][direction] = max(self.latency[bank][direction], age)
                if verdict.granted:
                    del self.pending[direction][queue]
                else:
                    slot = (slot_of(self.now, self.slot_shift) + wait) % 8
                    self.calendar[direction][bank][slot].add(queue)
                continue
            keep.append(stage)
        self.pipeline = keep

    def _decide(self, candidate):
        direction, queue = candidate.direction, candidate.queue
        bucket = self.queue_bucket[direction][queue]
        vm = self.vm[direction][self.queue_config[queue].parent_vm]
        tenant = self.tenant[direction][vm.parent]
        # The count belongs to the slot of S10, where the wait is formed, one cycle after the decision
        slot = (self.now + WAIT_LATENCY - DECISION_LATENCY) >> (QUEUE_TICK_SHIFT + self.slot_shift)
        if slot != self.pace_slot[direction]:
            self.pace_slot[direction], self.pace_count[direction] = slot, 0
        verdict, wait = decide(queue, 64 * candidate.units, bucket, vm, tenant, candidate.s0, self.slot_shift,
                               self.pace_count[direction], self.vm_term)
        if verdict.paced:
            self.pace_count[direction] = min(PACE_COUNT_MAX, self.pace_count[direction] + 1)
        if verdict.granted:
            self.counters.grants[direction] += 1
        else:
            self.counters.deferrals[direction] += 1
        return verdict, wait

    def _bank_candidate(self, direction, bank):
        fifo = self.fifo[direction][bank]
        while fifo and fifo[0][0] not in self.in_flight[direction] and fifo[0][0] in self.pending[direction]:
            fifo.popleft()
            self.counters.second_demand[direction] += 1
        head = bool(fifo) and fifo[0][0] not in self.in_flight[direction]
        ready = self.ready[direction][bank]
        # The bank alternates between its FIFO head and its ready queues when both have one
        if ready and (self.ready_turn[direction][bank] or not head):
            self.ready_turn[direction][bank] = False
            return ready.popleft()
        if head:
            queue, units = fifo.popleft()
            self.pending[direction][queue] = units
            self.ready_turn[direction][bank] = True
            return queue
        return None

    def _select(self):
        # A bank whose sweeps are owed too long is passed over once, and a bank left alone sweeps
        for schedule in self.sweep:
            schedule.start_cycle()
        forced = [schedule.force_due for schedule in self.sweep]
        selected = [False] * self.num_banks
        taken = None
        for direction in DIRECTIONS:
            for step in range(1, self.num_banks + 1):
                bank = (self.last_bank[direction] + step) % self.num_banks
                if bank == taken or forced[bank]:
                    continue
                queue = self._bank_candidate(direction, bank)
                if queue is None:
                    continue
                self.in_flight[direction].add(queue)
                units = self.pending[direction][queue]
                self.pipeline.append((Candidate(direction, queue, units, self.now), None, 0))
                self.last_bank[direction] = bank
                selected[bank] = True
                taken = bank
                break
        for bank, schedule in enumerate(self.sweep):
            if forced[bank] and self._offers(bank):
                self.counters.forced_sweeps += 1
            schedule.end_cycle(selected[bank])

    def _offers(self, bank):
        return any(self.ready[direction][bank] or any(queue not in self.in_flight[direction]
                                                      for queue, _ in self.fifo[direction][bank])
                   for direction in DIRECTIONS)
