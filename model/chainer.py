# ----------------------------------------------------------------------------
# chainer.py
# Links the edgels of one strip into chains
# ----------------------------------------------------------------------------

from dataclasses import dataclass

MAX_EDGELS = 1024
MAX_CHAINS = 255
MULTI_FORWARD = 2046
MULTI_REVERSED = 2047


@dataclass
class Strip:
    words: list
    table: list
    n_edgels: int
    n_chains: int
    overflow: bool
    base_row: int = 0
    width: int = 0
    runs: int = 0


@dataclass
class Chain:
    head: int
    tail: int
    tail_column: int
    strong: bool
    multi: bool = False
    head_reversed: bool = False
    edgels: int = 0


def edgel_word(x, row, sector, q):
    return x | (row << 11) | (sector << 14) | ((q & 0x1F) << 16)


def table_word(chain):
    if chain.multi:
        column = MULTI_REVERSED if chain.head_reversed else MULTI_FORWARD
    else:
        column = chain.tail_column
    return chain.head | (chain.tail << 10) | (column << 20) | (int(chain.strong) << 31)


def find_runs(row_edgels):
    """Split (address, x, strong) tuples of one row into maximal runs."""
    runs = []
    for entry in row_edgels:
        if runs and entry[1] == runs[-1][-1][1] + 1:
            runs[-1].append(entry)
        else:
            runs.append([entry])
    return runs


def chain_strip(edgels, W, base_row):
    """Chain the edgels of one strip (raster order, absolute rows)."""
    words = [None] * MAX_EDGELS
    table = [None] * 256
    overflow = False

    # edgel store, arrival order
    stored = []
    for e in edgels:
        if len(stored) == MAX_EDGELS:
            overflow = True
            continue
        row = e.y - base_row
        address = len(stored)
        words[address] = edgel_word(e.x, row, e.sector, e.offset)
        stored.append((address, e.x, e.strong, row))

    chains = [None]
    previous_labels = None
    run_count = 0

    def link(address, target, reverse):
        words[address] |= (target << 21) | (int(reverse) << 31)

    for r in range(8):
        labels = [0] * W
        extended = set()
        row_edgels = [(a, x, s) for (a, x, s, row) in stored if row == r]

        for run in find_runs(row_edgels):
            run_count += 1
            p = run[0][0]
            length = len(run)
            a = run[0][1]
            b = run[-1][1]
            strong = any(entry[2] for entry in run)

            def candidate(columns, end):
                if previous_labels is None:
                    return None
                for col in columns:
                    if 0 <= col < W:
                        c = previous_labels[col]
                        if 1 <= c < len(chains) and c not in extended:
                            return (abs(col - end), col, c)
                return None

            left = candidate((a, a - 1, a + 1), a)
            right = candidate((b, b + 1, b - 1), b)

            # choose the touching end
            if left is not None and (right is None or left[0] <= right[0]):
                chosen = left
                forward = True
            elif right is not None:
                chosen = right
                forward = False
            else:
                chosen = None

            if chosen is None:
                if len(chains) - 1 == MAX_CHAINS:
                    overflow = True
                    continue
                c = len(chains)
                chains.append(Chain(head=p, tail=p + length - 1, tail_column=b,
                                    strong=strong, edgels=length))
                labels[a] = c
                labels[b] = c
                continue

            _, xt, c = chosen
            chain = chains[c]
            first = p if forward else p + length - 1
            last = p + length - 1 if forward else p
            run_tail_column = b if forward else a

            # head touch reverses the single run of the chain
            if not chain.multi and xt != chain.tail_column:
                old_head = chain.head
                chain.head = chain.tail
                chain.head_reversed = True
                link(old_head, first, not forward)
            else:
                link(chain.tail, first, not forward)

            chain.tail = last
            chain.multi = True
            chain.strong = chain.strong or strong
            chain.edgels += length
            extended.add(c)
            labels[run_tail_column] = c

        previous_labels = labels

    for c in range(1, len(chains)):
        table[c] = table_word(chains[c])

    # never-linked words keep zero link bits
    return Strip(words=words, table=table, n_edgels=len(stored),
                 n_chains=len(chains) - 1, overflow=overflow,
                 base_row=base_row, width=W, runs=run_count)


def decode_word(word):
    x = word & 0x7FF
    row = (word >> 11) & 0x7
    sector = (word >> 14) & 0x3
    q = (word >> 16) & 0x1F
    if q >= 16:
        q -= 32
    link = (word >> 21) & 0x3FF
    reverse = (word >> 31) & 1
    return x, row, sector, q, link, reverse


def decode_table(word):
    head = word & 0x3FF
    tail = (word >> 10) & 0x3FF
    column = (word >> 20) & 0x7FF
    strong = (word >> 31) & 1
    return head, tail, column, strong
