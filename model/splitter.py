# ----------------------------------------------------------------------------
# splitter.py
# Cycle-accurate Douglas-Peucker splitter of one strip
# ----------------------------------------------------------------------------

from collections import namedtuple

from model.chainer import MULTI_REVERSED, decode_table, decode_word
from model.localizer import position

STACK_DEPTH = 16
NEVER = 1 << 62

Segment = namedtuple(
    "Segment",
    "chain first last unscanned sx sy ex ey n su sv suu svv suv merge_tol cycle")

Decision = namedtuple("Decision", "chain edgels beyond short full deadline")


def budget(W, last_strip):
    b = (47 * W) // 8 - 1200
    if last_strip:
        return min(b, 1206)
    return b


class StripSplitter:
    def __init__(self, strip, split_tol, merge_tol, lanes, deadline, min_length=0):
        self.strip = strip
        self.split_tol = split_tol
        self.merge_tol = merge_tol
        self.lanes = lanes
        self.deadline = deadline
        self.min_length = min_length
        self.decisions = []
        self.segments = []
        self.split_limited = False
        self.deadline_fired = False
        self.scans = 0
        self.redirects = 0
        self.waiting = 0

    # edgel access
    def coords(self, address):
        x, row, sector, q, _, _ = decode_word(self.strip.words[address])
        return position(x, self.strip.base_row + row, sector, q)

    def follows(self, prev, address, d):
        if address is None or not (0 <= address < self.strip.n_edgels):
            return False
        if address != prev + d:
            return False
        px, prow, _, _, _, _ = decode_word(self.strip.words[prev])
        x, row, _, _, _, _ = decode_word(self.strip.words[address])
        return row == prow and x == px + d

    def chain_info(self, c):
        head, tail, column, strong = decode_table(self.strip.table[c])
        kept = bool(strong) and head != tail
        head_dir = -1 if column == MULTI_REVERSED else 1
        return head, tail, head_dir, kept

    # scan engine
    def scan(self, f_addr, f_dir, g_addr, start):
        """Return (accepted [(address, direction)], cycle in which G is accepted)."""
        issued = {}
        cancelled = set()
        accepted = []
        fresh = True
        a = f_addr
        d = f_dir
        g_issued = False
        k = start
        while True:
            if k - start > 200000:
                raise RuntimeError("scan does not reach G")

            # return of cycle k-2
            redirect = False
            lanes = issued.get(k - 2)
            if lanes is not None and (k - 2) not in cancelled:
                for address in lanes:
                    if fresh:
                        ok = address is not None
                    else:
                        ok = self.follows(accepted[-1][0], address, d)
                    if ok:
                        accepted.append((address, d))
                        fresh = False
                        if address == g_addr:
                            return accepted, k
                    else:
                        prev = accepted[-1][0]
                        _, _, _, _, link, reverse = decode_word(self.strip.words[prev])
                        a = link
                        d = -1 if reverse else 1
                        cancelled.add(k - 1)
                        redirect = True
                        fresh = True
                        self.redirects += 1
                        break

            # issue
            if redirect:
                g_issued = False
            if not g_issued:
                lanes_now = []
                for i in range(self.lanes):
                    address = a + i * d
                    if 0 <= address < 1024:
                        lanes_now.append(address)
                        if address == g_addr:
                            g_issued = True
                            break
                    else:
                        lanes_now.append(None)
                issued[k] = lanes_now
                a += self.lanes * d
            k += 1

    # segment output
    def emit(self, chain, first, last, unscanned, f, g, moments, cycle):
        sx, sy = self.coords(f)
        ex, ey = self.coords(g)
        n, su, sv, suu, svv, suv = moments if moments else (0, 0, 0, 0, 0, 0)
        self.segments.append(Segment(chain, first, last, unscanned, sx, sy, ex, ey,
                                     n, su, sv, suu, svv, suv, self.merge_tol, cycle))
        if unscanned:
            self.split_limited = True

    def flush(self, k, chain, first, stack, g, next_chain, slot_start):
        """Pops from k+2 and flush slots; return the strip-done cycle."""
        self.deadline_fired = True
        self.waiting = self.strip.n_chains - next_chain + 1
        done = k
        previous = g
        for i in range(len(stack)):
            popped = stack[len(stack) - 1 - i][0]
            done = k + 2 * (i + 1)
            self.emit(chain, first, i == len(stack) - 1, True, previous, popped, None, done)
            first = False
            previous = popped
        if slot_start is None:
            slot_start = k + 2 * len(stack) + 2
        for c in range(next_chain, self.strip.n_chains + 1):
            head, tail, _, kept = self.chain_info(c)
            if kept:
                self.emit(c, True, True, True, head, tail, None, slot_start + 5)
            done = slot_start + 5
            slot_start += 4
        return done

    def moments(self, accepted, head_xy):
        hx, hy = head_xy
        n = su = sv = suu = svv = suv = 0
        for address, _ in accepted:
            px, py = self.coords(address)
            u = (px - hx) >> 2
            v = (py - hy) >> 2
            n += 1
            su += u
            sv += v
            suu += u * u
            svv += v * v
            suv += u * v
        return n, su, sv, suu, svv, suv

    def run(self):
        kd = self.deadline
        n_chains = self.strip.n_chains
        if n_chains == 0:
            return 0

        c = 1
        x = 1
        while True:
            head, tail, head_dir, kept = self.chain_info(c)

            # chain fetch: T issue x, check x+2 (cycle 0 counts with chain 1)
            fetch_end = x + 2 if kept else x + 1
            if kd <= fetch_end:
                return self.flush(kd, c, True, [], None, c, kd + 1)
            if not kept:
                if c == n_chains:
                    return x + 2
                c += 1
                x += 2
                continue

            head_xy = self.coords(head)
            f_addr, f_dir = head, head_dir
            g_addr, g_dir = tail, 1
            stack = []
            first = True
            start = x + 3
            scan_low = start
            while True:
                accepted, g_cycle = self.scan(f_addr, f_dir, g_addr, start)
                self.scans += 1
                decision = g_cycle + 4
                g_dir = accepted[-1][1]

                # deadline inside the scan or its drain
                if scan_low <= kd < decision:
                    self.emit(c, first, not stack, True, f_addr, g_addr, None, kd)
                    return self.flush(kd, c, False, stack, g_addr, c + 1, None)

                # distance test
                fx, fy = self.coords(f_addr)
                gx, gy = self.coords(g_addr)
                dx = gx - fx
                dy = gy - fy
                dmax = -1
                m_addr = m_dir = None
                for address, direction in accepted:
                    px, py = self.coords(address)
                    cross = abs(dx * (py - fy) - dy * (px - fx))
                    if cross > dmax:
                        dmax = cross
                        m_addr, m_dir = address, direction
                want_split = dmax * dmax > self.split_tol ** 2 * (dx * dx + dy * dy)
                short = len(accepted) < self.min_length
                self.decisions.append(Decision(c, len(accepted), want_split, short,
                                               len(stack) == STACK_DEPTH, kd == decision))

                if want_split and not short and len(stack) < STACK_DEPTH and kd != decision:
                    stack.append((g_addr, g_dir))
                    g_addr = m_addr
                    start = decision
                    scan_low = decision + 1
                    continue

                # accept with moments, a short accept is not a limited split
                if want_split and not short:
                    self.split_limited = True
                moments = self.moments(accepted, head_xy)
                self.emit(c, first, not stack, False, f_addr, g_addr, moments, decision)
                first = False
                if kd == decision:
                    if not stack and c == n_chains:
                        return decision
                    return self.flush(kd, c, False, stack, g_addr, c + 1, None)
                if not stack:
                    break
                f_addr, f_dir = g_addr, g_dir
                g_addr, g_dir = stack.pop()
                start = decision
                scan_low = decision + 1

            if c == n_chains:
                return decision
            c += 1
            x = decision


def split_strip(strip, split_tol, merge_tol, lanes=2, budget=None, forced=False,
                stats=None, min_length=0):
    """Split one strip. Returns (segments, done cycle, split_limited).

    budget is the cycle in which the deadline becomes active (None: never),
    forced makes it active from cycle 0. A segment of fewer scanned edgels
    than min_length is accepted without a split (0: never).
    """
    deadline = 0 if forced else (NEVER if budget is None else budget)
    splitter = StripSplitter(strip, split_tol, merge_tol, lanes, deadline, min_length)
    cycles = splitter.run()
    if stats is not None:
        stats["deadline_fired"] = splitter.deadline_fired
        stats["scans"] = splitter.scans
        stats["redirects"] = splitter.redirects
        stats["waiting"] = splitter.waiting
        stats["decisions"] = splitter.decisions
    return splitter.segments, cycles, splitter.split_limited
