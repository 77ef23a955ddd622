#!/usr/bin/env python3
# ==============================================================================
# schedule.py : cycle-level model of the CU schedule
# ==============================================================================

import argparse
import sys

# ------------------------------------------------------------------------------
# Stage counts
# ------------------------------------------------------------------------------
# Cycles from the first beat entering a stage to the first beat leaving it,
# unless noted.

NEIGHBOUR_FETCH = 4     # line buffer words, column buffer, corner
BLOCK_REF = 4           # block gather, substitution, filter, predictor to first beat
LEAF_REF = 4            # leaf gather, substitution, predictor to first beat

# leaf path, fixed latency
LEAF_ISSUE = 4          # cycles of the leaf predictor per 4x4 TU
LEAF_LOOP = 26          # first predicted beat to the next sibling's first beat
LEAF_TO_QUANT = 7       # residual 1, forward DST 6
LEAF_TO_RECON = 17      # then quantizer 2, dequantizer 2, inverse DST 6
LEAF_RESTART = 5        # quadrant decision to the next leaf's first beat

# block path, flow-controlled
PRED_TO_ROW = 1         # residual
FWD_ROW = 3             # last beat of a row to its first row-pass word
FWD_COL = 3             # last transpose read of a column group to its first coefficient
QUANT = 2
DEQUANT = 2
INV_COL = 3             # last coefficient of a column group to its first word
INV_ROW = 3             # last transpose read of a row to its first residual beat
BLOCK_RESTART = 5       # quadrant decision to the next 8x8 TU's first beat

# shared tail
RECON = 1
SSD = 1
COST = 3                # lambda x R in two stages, then the add

# decisions
QUAD_DECIDE = 2
CU_DECIDE = 4
LINE_UPDATE = 4         # line buffer write, column buffer, corner

TRANSPOSE_WORDS = 64
BOUND = 1024


# ------------------------------------------------------------------------------
# Block TU
# ------------------------------------------------------------------------------

class BlockTu:
    """One 8x8 or 16x16 TU on the block path, with the time of every beat."""

    def __init__(self, sequence, candidate, size, ready, quadrant=None):
        self.sequence = sequence
        self.candidate = candidate
        self.size = size
        self.quadrant = quadrant
        self.ready = ready
        self.groups = size // 4
        self.beats = size * size // 4
        self.issued = []
        self.forward_write = {}
        self.forward_reads = []
        self.quantized = []
        self.inverse_write = {}
        self.inverse_reads = []
        self.reconstructed = []
        self.cost = None
        self.coefficients_in = {}

    @property
    def name(self):
        if self.quadrant is None:
            return "root %d" % self.candidate
        return "8x8 q%d c%d" % (self.quadrant, self.candidate)


# ------------------------------------------------------------------------------
# Engine schedule
# ------------------------------------------------------------------------------

class Schedule:

    def __init__(self, candidates=3, depth1=True, depth2=True):
        self.candidates = candidates
        self.depth1 = depth1
        self.depth2 = depth1 and depth2
        self.sequence = 0
        self.block_queue = []
        self.block_tus = []
        self.leaf_quant = set()
        self.leaf_recon = set()
        self.leaf_starts = []
        self.last_leaf_start = -LEAF_ISSUE
        self.round_robin = 0
        self.events = {}

        # candidate state
        self.leaf_ready = [None] * candidates
        self.leaf_index = [0] * candidates
        self.leaf_costs = [[[] for _ in range(4)] for _ in range(candidates)]
        self.tu8_cost = [[None] * 4 for _ in range(candidates)]
        self.quad_decision = [[None] * 4 for _ in range(candidates)]
        self.root_cost = [None] * candidates
        self.previous_leaf = [None] * candidates
        self.leaf_loops = []

        # block path state
        self.predictor_tu = None
        self.row_words = []
        self.row_last = -1
        self.forward_writer = []
        self.forward_order = []
        self.forward_reader = 0
        self.forward_group = [0, 0]
        self.coefficient_queue = []
        self.coefficient_last = -1
        self.inverse_in = []
        self.inverse_words = []
        self.inverse_word_last = -1
        self.inverse_order = []
        self.inverse_reader = 0
        self.inverse_position = 0
        self.recon_queue = []
        self.recon_last = -1
        self.busy = {"leaf quant": 0, "block quant": 0, "leaf recon": 0, "block recon": 0}

    # --------------------------------------------------------------------------
    # Setup
    # --------------------------------------------------------------------------

    def add_block_tu(self, candidate, size, ready, quadrant=None):
        tu = BlockTu(self.sequence, candidate, size, ready, quadrant)
        self.sequence += 1
        self.block_queue.append(tu)
        self.block_tus.append(tu)
        return tu

    def start_cu(self):
        references = NEIGHBOUR_FETCH + BLOCK_REF
        for c in range(self.candidates):
            self.add_block_tu(c, 16, references)
        if not self.depth1:
            return
        for c in range(self.candidates):
            self.add_block_tu(c, 8, references, quadrant=0)
            if self.depth2:
                self.leaf_ready[c] = NEIGHBOUR_FETCH + LEAF_REF

    # --------------------------------------------------------------------------
    # Leaf path
    # --------------------------------------------------------------------------

    def step_leaves(self, t):
        if t - self.last_leaf_start < LEAF_ISSUE:
            return
        for offset in range(self.candidates):
            c = (self.round_robin + offset) % self.candidates
            if self.leaf_ready[c] is None or self.leaf_ready[c] > t:
                continue
            self.last_leaf_start = t
            self.round_robin = (c + 1) % self.candidates
            if self.previous_leaf[c] is not None:
                self.leaf_loops.append(t - self.previous_leaf[c])
            self.previous_leaf[c] = t
            for beat in range(4):
                self.leaf_quant.add(t + LEAF_TO_QUANT + beat)
                self.leaf_recon.add(t + LEAF_TO_RECON + beat)
            self.leaf_starts.append((t, c))
            cost = t + LEAF_TO_RECON + 3 + RECON + SSD + COST
            quadrant, index = divmod(self.leaf_index[c], 4)
            self.leaf_costs[c][quadrant].append(cost)
            self.leaf_index[c] += 1
            self.leaf_ready[c] = t + LEAF_LOOP if index < 3 else None
            if index == 3:
                self.previous_leaf[c] = None
            self.try_quadrant_decision(c, quadrant)
            return

    # --------------------------------------------------------------------------
    # Decisions
    # --------------------------------------------------------------------------

    def try_quadrant_decision(self, c, q):
        if self.quad_decision[c][q] is not None or self.tu8_cost[c][q] is None:
            return
        pieces = [self.tu8_cost[c][q]]
        if self.depth2:
            if len(self.leaf_costs[c][q]) < 4:
                return
            pieces += self.leaf_costs[c][q]
        decision = max(pieces) + QUAD_DECIDE
        self.quad_decision[c][q] = decision
        self.events["quadrant %d decided, candidate %d" % (q, c)] = decision
        if q < 3:
            self.add_block_tu(c, 8, decision + BLOCK_RESTART, quadrant=q + 1)
            if self.depth2:
                self.leaf_ready[c] = decision + LEAF_RESTART

    def cu_decision(self):
        times = [cost for cost in self.root_cost]
        if self.depth1:
            times += [self.quad_decision[c][3] for c in range(self.candidates)]
        if None in times:
            return None
        return max(times) + CU_DECIDE

    # --------------------------------------------------------------------------
    # Block path
    # --------------------------------------------------------------------------

    def step_predictor(self, t):
        if self.predictor_tu is None:
            ready = [tu for tu in self.block_queue if tu.ready <= t]
            if not ready:
                return
            tu = min(ready, key=lambda item: (item.ready, item.sequence))
            self.block_queue.remove(tu)
            self.predictor_tu = tu
            self.forward_order.append(tu)
        tu = self.predictor_tu
        tu.issued.append(t)
        beat = len(tu.issued) - 1
        if beat % tu.groups == tu.groups - 1:
            y = beat // tu.groups
            for k in range(tu.groups):
                ready = max(t + PRED_TO_ROW + FWD_ROW + k, self.row_last + 1)
                self.row_last = ready
                self.forward_writer.append((tu, y, k, ready))
        if len(tu.issued) == tu.beats:
            self.predictor_tu = None

    def transpose_free(self, t, tu, index, order, reads_of):
        """Whether write index of tu may go into its transpose memory at t."""
        earlier = order[:order.index(tu)]
        if not earlier:
            return True

        def read_before(other, i):
            reads = reads_of(other)
            return len(reads) > i and reads[i] < t

        if tu.size == 16:
            previous = earlier[-1]
            if previous.size == 16:
                # rotation: write i goes where the previous TU made read i
                return read_before(previous, index)
            return all(read_before(other, other.beats - 1) for other in earlier)

        # an 8x8 TU waits for the last 16x16 TU to leave, then rotates
        # through four regions of 16 words
        sixteens = [other for other in earlier if other.size == 16]
        if sixteens and not read_before(sixteens[-1], sixteens[-1].beats - 1):
            return False
        eights = [other for other in earlier if other.size == 8]
        if len(eights) >= TRANSPOSE_WORDS // 16:
            return read_before(eights[-TRANSPOSE_WORDS // 16], index)
        return True

    def step_forward_write(self, t):
        if not self.forward_writer:
            return
        tu, y, k, ready = self.forward_writer[0]
        if ready > t:
            return
        index = len(tu.forward_write)
        if not self.transpose_free(t, tu, index, self.forward_order, lambda o: o.forward_reads):
            return
        tu.forward_write[(y, k)] = t
        self.forward_writer.pop(0)

    def step_forward_read(self, t):
        order = self.forward_order
        if self.forward_reader >= len(order):
            return
        tu = order[self.forward_reader]
        k, y = divmod(len(tu.forward_reads), tu.size)
        written = tu.forward_write.get((y, k))
        if written is None or written >= t:
            return
        tu.forward_reads.append(t)
        if y == tu.size - 1:
            for v in range(tu.size):
                ready = max(t + FWD_COL + v, self.coefficient_last + 1)
                self.coefficient_last = ready
                self.coefficient_queue.append((tu, v, k, ready))
        if len(tu.forward_reads) == tu.beats:
            self.forward_reader += 1

    def step_quantizer(self, t):
        if t in self.leaf_quant:
            self.busy["leaf quant"] += 1
            return
        if not self.coefficient_queue:
            return
        tu, v, k, ready = self.coefficient_queue[0]
        if ready > t:
            return
        self.coefficient_queue.pop(0)
        self.busy["block quant"] += 1
        tu.quantized.append(t)
        arrival = t + QUANT + DEQUANT
        count = tu.coefficients_in.get(k, 0) + 1
        tu.coefficients_in[k] = count
        if count == tu.size:
            if not self.inverse_order or self.inverse_order[-1] is not tu:
                self.inverse_order.append(tu)
            for y in range(tu.size):
                ready = max(arrival + INV_COL + y, self.inverse_word_last + 1)
                self.inverse_word_last = ready
                self.inverse_words.append((tu, y, k, ready))

    def step_inverse_write(self, t):
        if not self.inverse_words:
            return
        tu, y, k, ready = self.inverse_words[0]
        if ready > t:
            return
        index = len(tu.inverse_write)
        if not self.transpose_free(t, tu, index, self.inverse_order, lambda o: o.inverse_reads):
            return
        tu.inverse_write[(y, k)] = t
        self.inverse_words.pop(0)

    def step_inverse_read(self, t):
        order = self.inverse_order
        if self.inverse_reader >= len(order):
            return
        tu = order[self.inverse_reader]
        y, k = divmod(len(tu.inverse_reads), tu.groups)
        written = tu.inverse_write.get((y, k))
        if written is None or written >= t:
            return
        tu.inverse_reads.append(t)
        if k == tu.groups - 1:
            for m in range(tu.groups):
                ready = max(t + INV_ROW + m, self.recon_last + 1)
                self.recon_last = ready
                self.recon_queue.append((tu, ready))
        if len(tu.inverse_reads) == tu.beats:
            self.inverse_reader += 1

    def step_recon(self, t):
        if t in self.leaf_recon:
            self.busy["leaf recon"] += 1
            return
        if not self.recon_queue:
            return
        tu, ready = self.recon_queue[0]
        if ready > t:
            return
        self.recon_queue.pop(0)
        self.busy["block recon"] += 1
        tu.reconstructed.append(t)
        if len(tu.reconstructed) == tu.beats:
            tu.cost = t + RECON + SSD + COST
            if tu.quadrant is None:
                self.root_cost[tu.candidate] = tu.cost
                self.events["root cost known, candidate %d" % tu.candidate] = tu.cost
            else:
                self.tu8_cost[tu.candidate][tu.quadrant] = tu.cost
                self.try_quadrant_decision(tu.candidate, tu.quadrant)

    # --------------------------------------------------------------------------
    # Run
    # --------------------------------------------------------------------------

    def run(self, limit=4000):
        self.start_cu()
        for t in range(limit):
            self.step_recon(t)
            self.step_inverse_read(t)
            self.step_inverse_write(t)
            self.step_quantizer(t)
            self.step_forward_read(t)
            self.step_forward_write(t)
            self.step_predictor(t)
            self.step_leaves(t)
            decision = self.cu_decision()
            if decision is not None and t >= decision:
                self.decision = decision
                self.cu_cycles = decision + LINE_UPDATE
                return self.cu_cycles
        raise RuntimeError("CU not decided within %d cycles" % limit)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(schedule):
    roots = [tu for tu in schedule.block_tus if tu.quadrant is None]
    eights = [tu for tu in schedule.block_tus if tu.quadrant is not None]
    print("%-52s %5s" % ("Phase", "Cycle"))
    print("%-52s %5d" % ("first root beat (neighbour fetch, reference build)", roots[0].issued[0]))
    print("%-52s %5d" % ("last root beat issued", roots[-1].issued[-1]))
    for tu in roots:
        print("%-52s %5d" % ("root cost known, candidate %d" % tu.candidate, tu.cost))
    for tu in roots:
        print("%-52s %5d" % ("root %d leaves the forward transpose" % tu.candidate, tu.forward_reads[-1]))
    if eights:
        print("%-52s %5d" % ("first 8x8 row-pass write", min(min(tu.forward_write.values()) for tu in eights)))
    for q in range(4 if schedule.depth1 else 0):
        times = [schedule.quad_decision[c][q] for c in range(schedule.candidates)]
        print("%-52s %5d" % ("quadrant %d decided (candidates %s)" % (q, ", ".join(map(str, times))), max(times)))
    print("%-52s %5d" % ("CU decision", schedule.decision))
    print("%-52s %5d" % ("line buffer and column buffer updated", schedule.cu_cycles))
    if schedule.leaf_loops:
        print("%-52s %5d" % ("shortest leaf loop (first beat to next sibling)", min(schedule.leaf_loops)))
        print("%-52s %5d" % ("longest leaf loop", max(schedule.leaf_loops)))
    for name, count in schedule.busy.items():
        print("%-52s %5d" % ("busy cycles, " + name, count))
    print("FIGURE cu_cycles %d" % schedule.cu_cycles)


def phases(schedule):
    """Cycles of each phase for a three-candidate CU."""
    roots = [tu for tu in schedule.block_tus if tu.quadrant is None]
    quad = [max(schedule.quad_decision[c][q] for c in range(schedule.candidates)) for q in range(4)]
    return [
        ("neighbour fetch and reference build", roots[0].issued[0]),
        ("root phase issue", roots[-1].issued[-1] + 1 - roots[0].issued[0]),
        ("quadrant 0, overlapping the root tail", quad[0] - roots[-1].issued[-1] - 1),
        ("quadrant 1", quad[1] - quad[0]),
        ("quadrant 2", quad[2] - quad[1]),
        ("quadrant 3", quad[3] - quad[2]),
        ("final decision, line and column buffer update", schedule.cu_cycles - quad[3]),
    ]


def main():
    parser = argparse.ArgumentParser(description="Cycle-level model of the rqt CU schedule")
    parser.add_argument("--candidates", type=int, default=3)
    parser.add_argument("--no-depth2", action="store_true")
    args = parser.parse_args()

    schedule = Schedule(candidates=args.candidates, depth2=not args.no_depth2)
    schedule.run()
    report(schedule)
    if schedule.depth2 and schedule.candidates == 3:
        print()
        print("%-52s %5s" % ("Phase of a three-candidate CU", "Cycles"))
        for name, cycles in phases(schedule):
            print("%-52s %5d" % (name, cycles))
        print("%-52s %5d" % ("total", schedule.cu_cycles))
    return 0 if schedule.cu_cycles <= BOUND else 1


if __name__ == "__main__":
    sys.exit(main())
