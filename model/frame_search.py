# ===========================================================================
# frame_search.py : frames whose decisions expose node variants
# ===========================================================================

# Each variant changes one operation of the engine's node datapath as the RTL
# builds it, in one engine or in all. A frame is kept when the reference
# model's decisions change under a variant. The RTL's node order is followed
# where it differs from the specification's wording (bubbles, ranking).

import json
import random
import sys

import gen_vectors
import ldpc_model as model

# ---------------------------------------------------------------------------
# Elementary check node as built: bubbles and lookups
# ---------------------------------------------------------------------------
DEAD = 31


def padded(entries):
    return list(entries) + [(0, model.REL_ABSENT)] * (model.LIST_LEN - len(entries))


def rtl_ecn(u, v, absent_on_lookup=None):
    # absent_on_lookup = (bubble, reliability): that bubble's lookups take
    # the reliability as the absent mark
    u = padded(u)
    v = padded(v)

    def pair(u_entry, v_entry, absent=model.REL_ABSENT):
        live = u_entry[1] != absent and v_entry[1] != model.REL_ABSENT
        return (u_entry[1] + v_entry[1] if live else DEAD, u_entry[0] ^ v_entry[0])

    def lookup(k, j):
        v_entry = v[j] if j < model.LIST_LEN else (0, 0)
        if absent_on_lookup and absent_on_lookup[0] == k:
            return pair(u[k], v_entry, absent_on_lookup[1])
        return pair(u[k], v_entry)

    # selections 1 and 2 from fixed positions
    first = pair(u[0], v[0])
    second = [pair(u[0], v[1]), pair(u[1], v[0])]
    live = [second[0][0] != DEAD, second[1][0] != DEAD]
    in_order = u[0][1] + v[1][1] <= u[1][1] + v[0][1]
    pick = [live[0] and (not live[1] or in_order), live[1] and (not live[0] or not in_order)]
    candidates = [second[0] if pick[0] else second[1]] if any(pick) else []

    # bubbles after the first cycle
    head = [2, 1, 0, 0]
    value = [None] * 4
    for k in range(4):
        if k >= 2 or pick[k]:
            value[k] = lookup(k, head[k])
            head[k] += 1
        else:
            value[k] = second[k]

    # selections 3 to L
    for _ in range(model.LIST_LEN - 2):
        live_bubbles = [k for k in range(4) if value[k][0] != DEAD]
        if not live_bubbles:
            continue
        best = min(live_bubbles, key=lambda k: (value[k][0], k))
        candidates.append(value[best])
        value[best] = lookup(best, head[best])
        head[best] += 1

    output = []
    if first[0] != DEAD:
        output.append((first[1], min(first[0], model.REL_MAX)))
        for total, symbol in candidates:
            if symbol not in [entry[0] for entry in output]:
                output.append((symbol, min(total, model.REL_MAX)))
    return tuple(output)

# ---------------------------------------------------------------------------
# Variable node as built: candidate table and rank sorter
# ---------------------------------------------------------------------------
TOTAL_NONE = 63


def rtl_edge_list(totals, forced_pair=None):
    # forced_pair = (i, j): bit 0 of j's total reads as 1 in that comparison
    def precedes(i, j):
        right = totals[j] | 1 if forced_pair == (i, j) else totals[j]
        return totals[i] <= right

    rank = [(sum(precedes(j, i) for j in range(i)) + sum(not precedes(i, j) for j in range(i + 1, 16))) & 15
            for i in range(16)]
    symbols = [0] * model.LIST_LEN
    ranked = [0] * model.LIST_LEN
    for k in range(model.LIST_LEN):
        for i in range(16):
            if rank[i] == k:
                symbols[k] |= i
                ranked[k] |= totals[i]
    entries = []
    for k in range(model.LIST_LEN):
        spread = (ranked[k] - ranked[0]) & 63
        if spread < 2 * model.REL_ABSENT:
            entries.append((symbols[k], spread >> 1))
    return tuple(entries)


def rtl_vnu(channel, list_a, list_b, first_step, lost_candidate=None, forced_pair=None):
    # lost_candidate = (entry, symbol): that channel entry never makes the
    # symbol a candidate; forced_pair applies to the edge-1 sorter
    costs, channel_symbols = channel
    if first_step:
        list_a = list_b = model.NO_INFO_ENTRIES
    value_a = dict(list_a)
    value_b = dict(list_b)
    candidates = {symbol for k, symbol in enumerate(channel_symbols) if (k, symbol) != lost_candidate}
    candidates.update(value_a)
    candidates.update(value_b)

    toward_0 = [TOTAL_NONE] * 16
    toward_1 = [TOTAL_NONE] * 16
    posterior = []
    for x in candidates:
        twice_a = 2 * value_a.get(x, model.REL_ABSENT)
        twice_b = 2 * value_b.get(x, model.REL_ABSENT)
        toward_0[x] = min(costs[x] + twice_b, TOTAL_NONE)
        toward_1[x] = min(costs[x] + twice_a, TOTAL_NONE)
        posterior.append((min(costs[x] + twice_a + twice_b, TOTAL_NONE), x))
    return rtl_edge_list(toward_0), rtl_edge_list(toward_1, forced_pair), min(posterior)[1]


def cnu_variant(inputs, absent_on_lookup):
    # forward node 1 as built, the rest as the model
    forward = [inputs[0], rtl_ecn(inputs[0], inputs[1], absent_on_lookup)]
    for k in range(2, 7):
        forward.append(model.ecn_entries(forward[k - 1], inputs[k]))
    backward = [None] * 8
    backward[7] = inputs[7]
    for k in range(6, 0, -1):
        backward[k] = model.ecn_entries(backward[k + 1], inputs[k])
    outputs = [backward[1]]
    for k in range(1, 7):
        outputs.append(model.ecn_entries(forward[k - 1], backward[k + 1]))
    outputs.append(forward[6])
    return outputs

# ---------------------------------------------------------------------------
# Variants
# ---------------------------------------------------------------------------
# Position p of a frame sits in engine (p + first_engine) mod 4.
VARIANTS = {
    "lookup-absent-11": (0, "cnu", {"absent_on_lookup": (1, 11)}),
    "lost-candidate-7": (1, "vnu", {"lost_candidate": (4, 7)}),
    "sorter-pair-0-11": (None, "vnu", {"forced_pair": (0, 11)}),
}


def variant_nodes(name, first_engine):
    engine, node, options = VARIANTS[name]

    def nodes(position):
        if engine is not None and (position + first_engine) % 4 != engine:
            return model.vnu_entries, model.cnu_entries
        if node == "vnu":
            return (lambda *arguments: rtl_vnu(*arguments, **options)), model.cnu_entries
        return model.vnu_entries, (lambda inputs: cnu_variant(inputs, **options))

    return nodes


def exposed(received, first_engine=0):
    plain = model.decode_frame(received)
    return sorted(name for name in VARIANTS
                  if model.decode_frame(received, nodes=variant_nodes(name, first_engine)) != plain)

# ---------------------------------------------------------------------------
# Search
# ---------------------------------------------------------------------------
def frame_llrs(kind, seed, choice):
    # the frame that gen_vectors builds for the same kind, seed and settings
    captured = []
    case = gen_vectors.Case("search", 3, 0)
    case.add = lambda received, *rest: captured.append(received)
    if kind == "uneven":
        limits = tuple(choice.choice((4, 8, 16, 31)) for _ in range(4))
        case.uneven_frame(limits, seed)
        return captured[0], {"limits": limits}
    ebn0_db = choice.choice((gen_vectors.LOW_DB, gen_vectors.MARGINAL_DB, gen_vectors.MODERATE_DB))
    permille = choice.choice((50, 100, 150))
    case.frame(ebn0_db, erased_permille=permille, seed=seed)
    return captured[0], {"ebn0_db": ebn0_db, "erased_permille": permille}


def main(arguments):
    if len(arguments) != 2:
        print("usage: frame_search.py FIRST_SEED COUNT   (one JSON line per frame)", file=sys.stderr)
        return 2
    first, count = int(arguments[0]), int(arguments[1])
    choice = random.Random(first // 1000)
    for seed in range(first, first + count):
        kind = "uneven" if seed % 2 else "erased"
        received, settings = frame_llrs(kind, seed, choice)
        print(json.dumps({"seed": seed, "kind": kind, "settings": settings, "exposed": exposed(received)}),
              flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
