# ===========================================================================
# ldpc_model.py : Fluela-LDPC bit-exact reference model
# ===========================================================================

# Lists are ints in the packed link layout (entry k in bits [8k+7:8k]).
# unpack_list() gives (symbol, reliability) pairs and pack_list() builds one.
# channel_word() feeds vnu(). cnu() takes the raw lists of a row and returns
# the lists after the inverse coefficients.

import os
import random
import re
import sys
from collections import deque

# ---------------------------------------------------------------------------
# Code constants
# ---------------------------------------------------------------------------
PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                       "rtl", "ldpc_pkg.sv")
LIST_LEN_RANGE = (6, 7, 8)


def package_list_length(path=PACKAGE):
    with open(path) as handle:
        found = re.findall(r"localparam\s+int\s+LIST_LEN\s*=\s*(\d+)\s*;", handle.read())
    if len(found) != 1:
        raise ValueError("no single LIST_LEN in " + path)
    return int(found[0])


LIST_LEN = package_list_length()
BUBBLES = 4
LIFT = 64
COLUMNS = 4
SYMBOLS = LIFT * COLUMNS
REL_MAX = 14
REL_ABSENT = 15
MAG_MAX = 31
LLR_MIN = -32
LLR_MAX = 31

A_OFFSET = (0, 21, 42, 55)
D_OFFSET = (1, 2, 4, 7)
H0 = (1, 3, 7, 12)
H1 = (5, 9, 14, 2)

# ---------------------------------------------------------------------------
# GF(16) over x^4 + x + 1
# ---------------------------------------------------------------------------
def gf_mul(a, b):
    product = 0
    for bit in range(4):
        if b >> bit & 1:
            product ^= a
        a = (a << 1) ^ (0b10011 if a & 8 else 0)
    return product


MUL = tuple(tuple(gf_mul(a, b) for b in range(16)) for a in range(16))
INV = (0,) + tuple(next(b for b in range(1, 16) if MUL[a][b] == 1) for a in range(1, 16))
H0_INV = tuple(INV[h] for h in H0)
H1_INV = tuple(INV[h] for h in H1)


def gf_inv(a):
    return INV[a]

# ---------------------------------------------------------------------------
# Message lists
# ---------------------------------------------------------------------------
# Inside the model a list is a tuple of its present (symbol, reliability)
# entries. The packed int form is used at the API only.
NO_INFO_ENTRIES = ()


def certain_entries(symbol):
    return ((symbol, 0),)


def pack_list(entries):
    value = 0
    for k in range(LIST_LEN):
        symbol, reliability = entries[k] if k < len(entries) else (0, REL_ABSENT)
        value |= (reliability << 4 | symbol) << (8 * k)
    return value


def unpack_list(value):
    return [(value >> (8 * k) & 15, value >> (8 * k + 4) & 15) for k in range(LIST_LEN)]


def list_entries(value):
    return tuple((symbol, reliability) for symbol, reliability in unpack_list(value)
                 if reliability != REL_ABSENT)


def set_list_length(length):
    # NO_INFO depends on L, so it is rebuilt with it
    global LIST_LEN, NO_INFO
    if length not in LIST_LEN_RANGE:
        raise ValueError("list length %d outside 6 to 8" % length)
    LIST_LEN = length
    NO_INFO = pack_list(NO_INFO_ENTRIES)


set_list_length(LIST_LEN)


def certain_list(symbol):
    return pack_list(certain_entries(symbol))


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def check_list(value):
    entries = unpack_list(value)
    present = [entry for entry in entries if entry[1] != REL_ABSENT]
    reliabilities = [entry[1] for entry in present]
    require(entries[:len(present)] == present, "absent entry before a present one")
    require(all(entry == (0, REL_ABSENT) for entry in entries[len(present):]),
            "absent entry with a nonzero symbol")
    require(all(reliability <= REL_MAX for reliability in reliabilities), "reliability above 14")
    require(reliabilities == sorted(reliabilities), "reliabilities out of order")
    require(len({entry[0] for entry in present}) == len(present), "repeated symbol")

# ---------------------------------------------------------------------------
# Channel quantization and channel word
# ---------------------------------------------------------------------------
def channel_word(llrs):
    magnitudes = [min(abs(llr), MAG_MAX) for llr in llrs]
    hard = sum(1 << bit for bit in range(4) if llrs[bit] < 0)
    costs = [sum(magnitudes[bit] for bit in range(4) if (x ^ hard) >> bit & 1) for x in range(16)]
    ranked = sorted(range(16), key=lambda x: (costs[x], x))[:LIST_LEN]
    word = 0
    for k, x in enumerate(ranked):
        word |= (costs[x] << 4 | x) << (12 * k)
    for bit in range(4):
        word |= magnitudes[bit] << (12 * LIST_LEN + 5 * bit)
    return word


def parse_channel_word(word):
    # The cost of any symbol is recomputed from entry 0 and the magnitudes,
    # as the engine does, and not taken from the stored list costs.
    symbols = tuple(word >> (12 * k) & 15 for k in range(LIST_LEN))
    magnitudes = [word >> (12 * LIST_LEN + 5 * bit) & 31 for bit in range(4)]
    reference = symbols[0]
    costs = tuple(sum(magnitudes[bit] for bit in range(4) if (x ^ reference) >> bit & 1)
                  for x in range(16))
    return costs, symbols

# ---------------------------------------------------------------------------
# Variable node
# ---------------------------------------------------------------------------
def _edge_list(totals):
    ranked = sorted(totals)[:LIST_LEN]
    smallest = ranked[0][0]
    entries = []
    for total, x in ranked:
        reliability = (total - smallest) >> 1
        if reliability >= REL_ABSENT:
            break
        entries.append((x, reliability))
    return tuple(entries)


def vnu_entries(channel, list_a, list_b, first_step):
    costs, channel_symbols = channel
    if first_step:
        list_a = list_b = NO_INFO_ENTRIES
    value_a = dict(list_a)
    value_b = dict(list_b)
    candidates = set(channel_symbols)
    candidates.update(value_a)
    candidates.update(value_b)

    toward_0 = []
    toward_1 = []
    posterior = []
    for x in candidates:
        twice_a = 2 * value_a.get(x, REL_ABSENT)
        twice_b = 2 * value_b.get(x, REL_ABSENT)
        toward_0.append((costs[x] + twice_b, x))
        toward_1.append((costs[x] + twice_a, x))
        posterior.append((costs[x] + twice_a + twice_b, x))

    return _edge_list(toward_0), _edge_list(toward_1), min(posterior)[1]


def vnu(word, list_a, list_b, first_step):
    edge_0, edge_1, decision = vnu_entries(parse_channel_word(word), list_entries(list_a),
                                           list_entries(list_b), first_step)
    return pack_list(edge_0), pack_list(edge_1), decision

# ---------------------------------------------------------------------------
# Coefficients
# ---------------------------------------------------------------------------
def scale_entries(entries, coefficient):
    row = MUL[coefficient]
    return tuple((row[symbol], reliability) for symbol, reliability in entries)

# ---------------------------------------------------------------------------
# Elementary check node
# ---------------------------------------------------------------------------
def ecn_entries(u, v):
    bubbles = min(BUBBLES, len(u))
    depth = len(v)
    heads = [0] * bubbles
    output = []
    seen = 0
    for _ in range(LIST_LEN):
        best = -1
        best_value = 2 * REL_ABSENT
        for k in range(bubbles):
            j = heads[k]
            if j < depth:
                value = u[k][1] + v[j][1]
                if value < best_value:
                    best = k
                    best_value = value

        # no live bubble now means none later
        if best < 0:
            break

        j = heads[best]
        heads[best] = j + 1
        symbol = u[best][0] ^ v[j][0]
        if not seen >> symbol & 1:
            seen |= 1 << symbol
            output.append((symbol, min(best_value, REL_MAX)))
    return tuple(output)


def ecn(u, v):
    return pack_list(ecn_entries(list_entries(u), list_entries(v)))

# ---------------------------------------------------------------------------
# Check node
# ---------------------------------------------------------------------------
def cnu_entries(inputs):
    forward = [inputs[0]]
    for k in range(1, 7):
        forward.append(ecn_entries(forward[k - 1], inputs[k]))

    backward = [None] * 8
    backward[7] = inputs[7]
    for k in range(6, 0, -1):
        backward[k] = ecn_entries(backward[k + 1], inputs[k])

    outputs = [backward[1]]
    for k in range(1, 7):
        outputs.append(ecn_entries(forward[k - 1], backward[k + 1]))
    outputs.append(forward[6])
    return outputs


def row_inputs(own_lists, previous_lists):
    return ([scale_entries(own_lists[c], H0[c]) for c in range(COLUMNS)]
            + [scale_entries(previous_lists[c], H1[c]) for c in range(COLUMNS)])


def row_outputs(outputs):
    return ([scale_entries(outputs[c], H0_INV[c]) for c in range(COLUMNS)]
            + [scale_entries(outputs[4 + c], H1_INV[c]) for c in range(COLUMNS)])


def cnu(lists_raw):
    raw = [list_entries(value) for value in lists_raw]
    outputs = row_outputs(cnu_entries(row_inputs(raw[:4], raw[4:])))
    return [pack_list(entries) for entries in outputs]

# ---------------------------------------------------------------------------
# Window decoder
# ---------------------------------------------------------------------------
TERMINATING_LLRS = (MAG_MAX,) * 4
STEPS_IN_WINDOW = 4


def node_index(column, slot):
    return LIFT * column + (slot + A_OFFSET[column]) % LIFT


def failed_checks(current, previous):
    failed = 0
    for row in range(LIFT):
        total = 0
        for c in range(COLUMNS):
            total ^= MUL[H0[c]][current[node_index(c, row)]]
            total ^= MUL[H1[c]][previous[node_index(c, row - D_OFFSET[c])]]
        failed += total != 0
    return failed


def frame_failed(failed):
    # FAILED_FRAMES counts a completed frame whose failed-check count, over
    # all its data positions, is not zero (interface, section 2)
    return int(sum(failed) != 0)


def model_nodes(position):
    return vnu_entries, cnu_entries


def decode_frame(llr_positions, trace=None, nodes=model_nodes):
    # Stored lists are (entries, step, slot) with the step and slot that made
    # them, so that a trace can report where each list came from. nodes gives
    # the variable and check node of a position, for variants of them.
    count = len(llr_positions)
    terminating = parse_channel_word(channel_word(TERMINATING_LLRS))
    channels = [[parse_channel_word(channel_word(llrs)) for llrs in position]
                for position in llr_positions]
    channels.append([terminating] * SYMBOLS)

    blank = (NO_INFO_ENTRIES, None, None)
    edge_0 = []
    edge_1 = []
    queue = []
    decisions = []
    failed = []

    for step in range(count + STEPS_IN_WINDOW - 1):
        if step <= count:
            edge_0.append([blank] * SYMBOLS)
            edge_1.append([blank] * SYMBOLS)
            queue.append([[None] * LIFT for _ in range(COLUMNS)])
        newest = step
        oldest = step - STEPS_IN_WINDOW + 1
        window = range(max(oldest, 0), min(newest, count) + 1)
        final = [0] * SYMBOLS

        for slot in range(LIFT):
            own = {}

            # node reads
            for position in window:
                first_step = position == newest
                lists = []
                for c in range(COLUMNS):
                    index = node_index(c, slot)
                    list_a = edge_0[position][index]
                    list_b = edge_1[position][index]
                    variable_node = nodes(position)[0]
                    to_row, to_queue, decision = variable_node(channels[position][index], list_a[0],
                                                               list_b[0], first_step)
                    lists.append(to_row)
                    queue[position][c][(slot + D_OFFSET[c]) % LIFT] = (to_queue, step, slot)
                    if position == oldest:
                        final[index] = decision
                    if trace:
                        note = "ignored, first step" if first_step else ""
                        trace("c2v edge 0", position, c, index, list_a[1:], (step, slot), note)
                        trace("c2v edge 1", position, c, index, list_b[1:], (step, slot), note)
                own[position] = lists

            # row processing
            for position in window:
                previous = []
                for c in range(COLUMNS):
                    if position == 0:
                        entries = certain_entries(0)
                        note = "replaced, first position"
                    elif position == oldest:
                        entries = certain_entries(decisions[-1][node_index(c, slot - D_OFFSET[c])])
                        note = "replaced, decision of the position that left"
                    else:
                        entries = queue[position - 1][c][slot][0]
                        note = ""
                    previous.append(entries)
                    if trace and position > 0:
                        made = queue[position - 1][c][slot][1:]
                        if position == oldest:
                            made = (step - 1, (slot - D_OFFSET[c]) % LIFT)
                        trace("v2c", position - 1, c, node_index(c, slot - D_OFFSET[c]),
                              made, (step, slot), note)

                outputs = row_outputs(nodes(position)[1](row_inputs(own[position], previous)))
                for c in range(COLUMNS):
                    edge_0[position][node_index(c, slot)] = (outputs[c], step, slot)

                if 0 < position != oldest:
                    for c in range(COLUMNS):
                        index = node_index(c, slot - D_OFFSET[c])
                        edge_1[position - 1][index] = (outputs[4 + c], step, slot)

            # The oldest row answers the newest position over the ring, whatever
            # the oldest engine holds, so the newest gets no information.
            if newest <= count:
                for c in range(COLUMNS):
                    index = node_index(c, slot - D_OFFSET[c])
                    edge_1[newest][index] = (NO_INFO_ENTRIES, step, slot)

        # final decisions and syndrome of the oldest position
        if 0 <= oldest < count:
            previous = decisions[-1] if oldest > 0 else [0] * SYMBOLS
            decisions.append(final)
            failed.append(failed_checks(final, previous))

    return decisions, failed

# ---------------------------------------------------------------------------
# Encoder
# ---------------------------------------------------------------------------
def row_terms(row):
    # (column, node of own position, node of previous position) of every edge pair
    return [(c, node_index(c, row), node_index(c, row - D_OFFSET[c])) for c in range(COLUMNS)]


def frame_rows_hold(frame):
    zero = [0] * SYMBOLS
    padded = [zero] + list(frame) + [zero]
    for position in range(1, len(padded)):
        if failed_checks(padded[position], padded[position - 1]):
            return False
    return True


def solve_gf16(matrix, rhs):
    size = len(matrix)
    rows = [list(matrix[k]) + [rhs[k]] for k in range(size)]
    for column in range(size):
        pivot = next((k for k in range(column, size) if rows[k][column]), None)
        if pivot is None:
            raise ArithmeticError("termination system is singular")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = MUL[INV[rows[column][column]]]
        rows[column] = [scale[value] for value in rows[column]]
        for k in range(size):
            factor = rows[k][column]
            if k != column and factor:
                product = MUL[factor]
                rows[k] = [value ^ product[pivot_value]
                           for value, pivot_value in zip(rows[k], rows[column])]
    return [rows[k][size] for k in range(size)]


def termination_system():
    # Unknowns are column groups 2 and 3 of the last data position, in node
    # order. Equations are its own 64 rows, then the 64 terminating rows.
    unknown = {LIFT * 2 + n: n for n in range(LIFT)}
    unknown.update({LIFT * 3 + n: LIFT + n for n in range(LIFT)})
    matrix = []
    for row in range(LIFT):
        equation = [0] * 2 * LIFT
        for c, own, _ in row_terms(row):
            if own in unknown:
                equation[unknown[own]] ^= H0[c]
        matrix.append(equation)
    for row in range(LIFT):
        equation = [0] * 2 * LIFT
        for c, _, previous in row_terms(row):
            if previous in unknown:
                equation[unknown[previous]] ^= H1[c]
        matrix.append(equation)
    return matrix, unknown


def encode_frame(count, rng):
    frame = []
    previous = [0] * SYMBOLS
    for position in range(count):
        symbols = [rng.randrange(16) for _ in range(SYMBOLS)]
        last = position == count - 1
        parity_start = 2 * LIFT if last else 3 * LIFT
        symbols[parity_start:] = [0] * (SYMBOLS - parity_start)

        if not last:
            for row in range(LIFT):
                total = 0
                for c, own, before in row_terms(row):
                    total ^= MUL[H0[c]][symbols[own]] ^ MUL[H1[c]][previous[before]]
                symbols[node_index(3, row)] = MUL[INV[H0[3]]][total]
        else:
            matrix, unknown = termination_system()
            rhs = []
            for row in range(LIFT):
                total = 0
                for c, own, before in row_terms(row):
                    total ^= MUL[H0[c]][symbols[own]] ^ MUL[H1[c]][previous[before]]
                rhs.append(total)
            for row in range(LIFT):
                total = 0
                for c, _, before in row_terms(row):
                    total ^= MUL[H1[c]][symbols[before]]
                rhs.append(total)
            solution = solve_gf16(matrix, rhs)
            for index, column in unknown.items():
                symbols[index] = solution[column]

        frame.append(symbols)
        previous = symbols

    if not frame_rows_hold(frame):
        raise ArithmeticError("encoded frame fails a row")
    return frame

# ---------------------------------------------------------------------------
# Channel
# ---------------------------------------------------------------------------
CODE_RATE = 0.75
LLR_SCALE = 6.0


def transmit(frame, ebn0_db, rng):
    sigma = (2 * CODE_RATE * 10 ** (ebn0_db / 10)) ** -0.5
    positions = []
    for symbols in frame:
        position = []
        for symbol in symbols:
            llrs = []
            for bit in range(4):
                y = (-1.0 if symbol >> bit & 1 else 1.0) + rng.gauss(0.0, sigma)
                llr = round(LLR_SCALE * 2 * y / sigma ** 2)
                llrs.append(max(LLR_MIN, min(LLR_MAX, llr)))
            position.append(llrs)
        positions.append(position)
    return positions


def hard_symbol(llrs):
    return sum(1 << bit for bit in range(4) if llrs[bit] < 0)


def symbol_errors(frame, positions):
    return sum(hard != sent for hard_position, sent_position in zip(positions, frame)
               for hard, sent in zip(hard_position, sent_position))

def channel_report(ebn0_values, frames=4, length=4):
    print("%8s %8s %12s %12s %14s"
          % ("Eb/N0", "symbols", "SER before", "SER after", "failed checks"))
    for ebn0_db in ebn0_values:
        rng = random.Random(int(ebn0_db * 100))
        before = after = failed_total = 0
        for _ in range(frames):
            frame = encode_frame(length, rng)
            received = transmit(frame, ebn0_db, rng)
            hard = [[hard_symbol(llrs) for llrs in position] for position in received]
            decisions, failed = decode_frame(received)
            before += symbol_errors(frame, hard)
            after += symbol_errors(frame, decisions)
            failed_total += sum(failed)
        symbols = frames * length * SYMBOLS
        print("%5.1f dB %8d %12.2e %12.2e %14d"
              % (ebn0_db, symbols, before / symbols, after / symbols, failed_total))

# ---------------------------------------------------------------------------
# Girth
# ---------------------------------------------------------------------------
def girth(positions=6):
    # Vertices are variable nodes (position, index) and check rows
    # ("row", position, row) of a coupled chain without termination.
    neighbours = {}
    for position in range(positions):
        for row in range(LIFT):
            check = ("row", position, row)
            neighbours[check] = []
            for c, own, before in row_terms(row):
                neighbours[check].append((position, own))
                if position > 0:
                    neighbours[check].append((position - 1, before))
    for check, nodes in list(neighbours.items()):
        for node in nodes:
            neighbours.setdefault(node, []).append(check)

    # Every cycle holds a check row, and row r maps to row 0 by a cyclic
    # shift, so rows 0 of every position are enough as BFS roots.
    shortest = None
    for position in range(positions):
        root = ("row", position, 0)
        distance = {root: 0}
        parent = {root: None}
        pending = deque([root])
        while pending:
            vertex = pending.popleft()
            for other in neighbours[vertex]:
                if other not in distance:
                    distance[other] = distance[vertex] + 1
                    parent[other] = vertex
                    pending.append(other)
                elif other != parent[vertex]:
                    length = distance[vertex] + distance[other] + 1
                    if shortest is None or length < shortest:
                        shortest = length
    return shortest

# ---------------------------------------------------------------------------
# Schedule report
# ---------------------------------------------------------------------------
def schedule_report(show_all):
    frame = encode_frame(2, random.Random(5))
    lines = []

    # Sample: lists that data position 1 receives in steps 2 and 4, in the
    # slots where a list is about to cross, or has just crossed, a step boundary.
    sample = set()
    for c in range(COLUMNS):
        sample.add(("c2v edge 0", c, 0))
        sample.add(("c2v edge 1", c, LIFT - D_OFFSET[c] - 1))
        sample.add(("c2v edge 1", c, LIFT - D_OFFSET[c]))
        sample.add(("v2c", c, D_OFFSET[c] - 1))
        sample.add(("v2c", c, D_OFFSET[c]))

    def record(kind, position, column, index, made, used, note):
        receiver = position + 1 if kind == "v2c" else position
        if not show_all and (receiver != 1 or used[0] not in (2, 4)
                             or (kind, column, used[1]) not in sample):
            return
        if made[0] is None:
            made_text = "-"
            note = note or "never written"
        else:
            made_text = "%d, %2d" % made
            if made[0] != used[0] and not note:
                note = "crosses a step boundary"
        lines.append(("%-11s %8d %6d %5d %12s %12s   %s"
                      % (kind, position, column, index, made_text, "%d, %2d" % used, note)).rstrip())

    decode_frame(noiseless(frame, MAG_MAX), record)
    print("Frame of 2 data positions and its terminating position 2, noiseless.")
    print("Step s holds positions s-3 to s. A node is 64c + n of the named position,")
    print("and a v2c list is named by the node and position that send it.")
    print()
    print("%-11s %8s %6s %5s %12s %12s   %s"
          % ("list", "position", "column", "node", "made (s, j)", "used (s, j)", "note"))
    for line in lines:
        print(line)

# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def check_entries(entries):
    require(len(entries) <= LIST_LEN, "list longer than L")
    check_list(pack_list(entries))
    require(list_entries(pack_list(entries)) == tuple(entries), "list changes when packed")


def install_list_checks():
    # Wrap the node functions, so that every list a node makes is checked
    # while the decoder runs. The decoder looks the names up at call time.
    module = sys.modules[__name__]
    plain_vnu = module.vnu_entries
    plain_ecn = module.ecn_entries

    def vnu_checked(channel, list_a, list_b, first_step):
        result = plain_vnu(channel, list_a, list_b, first_step)
        check_entries(result[0])
        check_entries(result[1])
        return result

    def ecn_checked(u, v):
        result = plain_ecn(u, v)
        check_entries(result)
        return result

    module.vnu_entries = vnu_checked
    module.ecn_entries = ecn_checked
    return plain_vnu, plain_ecn


def noiseless(frame, magnitude):
    return [[[-magnitude if s >> b & 1 else magnitude for b in range(4)] for s in position]
            for position in frame]


def selftest():
    rng = random.Random(11)

    # field and coefficients
    require(H0_INV == (1, 14, 6, 10) and H1_INV == (11, 2, 3, 9), "wrong inverse coefficients")
    for a in range(1, 16):
        for b in range(1, 16):
            require(MUL[a][b] == MUL[b][a] and MUL[a][b] != 0, "GF(16) product %d x %d" % (a, b))

    # channel word
    for _ in range(200):
        llrs = [rng.randint(LLR_MIN, LLR_MAX) for _ in range(4)]
        word = channel_word(llrs)
        require(word >> (12 * LIST_LEN + 20) == 0, "channel word spare bits set")
        costs, symbols = parse_channel_word(word)
        magnitudes = [min(abs(llr), MAG_MAX) for llr in llrs]
        for x in range(16):
            direct = sum(magnitudes[b] for b in range(4) if (x >> b & 1) != (llrs[b] < 0))
            require(costs[x] == direct, "recomputed cost differs")
        for k, x in enumerate(symbols):
            require(word >> (12 * k + 4) & 255 == costs[x], "stored cost differs")

    # packed API against the internal functions
    plain = install_list_checks()
    try:
        for _ in range(200):
            word = channel_word([rng.randint(LLR_MIN, LLR_MAX) for _ in range(4)])
            list_a, list_b, _ = vnu(word, NO_INFO, NO_INFO, True)
            out_0, out_1, _ = vnu(word, list_b, list_a, rng.random() < 0.2)
            for value in (list_a, list_b, out_0, out_1, ecn(out_0, list_b)):
                check_list(value)
            outputs = cnu([list_a, list_b, out_0, out_1, out_1, out_0, list_b, list_a])
            for value in outputs:
                check_list(value)

        # codewords and noiseless decoding
        for count in (1, 2, 3):
            frame = encode_frame(count, rng)
            require(frame_rows_hold(frame), "codeword fails a row")
            for magnitude in (MAG_MAX, 6):
                decisions, failed = decode_frame(noiseless(frame, magnitude))
                require(decisions == frame, "noiseless frame decoded wrongly")
                require(failed == [0] * count, "noiseless frame has failed checks")
                require(frame_failed(failed) == 0, "noiseless frame counted in FAILED_FRAMES")

        # invariants on noisy lists
        frame = encode_frame(2, rng)
        decode_frame(transmit(frame, 2.5, rng))
    finally:
        module = sys.modules[__name__]
        module.vnu_entries, module.ecn_entries = plain
    print("selftest passed")

# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def list_length_option(arguments):
    # --list-length N overrides the package's L for experiments
    arguments = list(arguments)
    if "--list-length" in arguments:
        index = arguments.index("--list-length")
        set_list_length(int(arguments[index + 1]))
        del arguments[index:index + 2]
    return arguments


def main(arguments):
    arguments = list_length_option(arguments)
    command = arguments[0] if arguments else ""
    if command == "girth":
        print("girth %d on the Tanner graph of 6 coupled positions" % girth(6))
    elif command == "schedule":
        schedule_report("--all" in arguments[1:])
    elif command == "channel":
        channel_report([float(value) for value in arguments[1:]] or [3.5, 4.0, 4.5, 5.0])
    elif command == "selftest":
        selftest()
    else:
        print("usage: ldpc_model.py [--list-length N] girth | schedule [--all] | channel [Eb/N0 ...]"
              " | selftest", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
