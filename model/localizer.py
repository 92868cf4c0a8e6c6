# ----------------------------------------------------------------------------
# localizer.py
# Non-maximum suppression and sub-pixel edgel offsets
# ----------------------------------------------------------------------------

from collections import namedtuple

Edgel = namedtuple("Edgel", "x y sector offset strong")

# neighbour steps (minus side) by sector; the plus side is the mirror
MINUS_STEP = {0: (-1, 0), 1: (-1, -1), 2: (0, -1), 3: (-1, 1)}


def sector_of(gx, gy):
    ax = abs(gx)
    ay = abs(gy)
    if 32 * ay <= 13 * ax:
        return 0
    if 32 * ax <= 13 * ay:
        return 2
    if (gx >= 0) == (gy >= 0):
        return 1
    return 3


def offset_of(m0, m_minus, m_plus):
    num = m_plus - m_minus
    den = 2 * m0 - m_minus - m_plus
    q = (8 * abs(num)) // den
    return q if num >= 0 else -q


def edgels(grad, W, H, low, high, arrived=None):
    """Edgels in raster order.

    arrived(x, y) may restrict the result to edgels whose pixel (x+3, y+3)
    has been received, for frames that end early.
    """
    mag = [[0] * W for _ in range(H)]
    sec = [[0] * W for _ in range(H)]
    for cy in range(2, H - 2):
        row = grad[cy]
        for cx in range(2, W - 2):
            g = row[cx]
            if g is None:
                continue
            gx, gy = g
            mag[cy][cx] = abs(gx) + abs(gy)
            sec[cy][cx] = sector_of(gx, gy)

    result = []
    low4 = 4 * low
    high4 = 4 * high
    for y in range(3, H - 3):
        for x in range(3, W - 3):
            m0 = mag[y][x]
            if m0 < low4:
                continue
            s = sec[y][x]
            dx, dy = MINUS_STEP[s]
            m_minus = mag[y + dy][x + dx]
            m_plus = mag[y - dy][x - dx]
            if not (m0 > m_minus and m0 >= m_plus):
                continue
            if arrived is not None and not arrived(x, y):
                continue
            q = offset_of(m0, m_minus, m_plus)
            result.append(Edgel(x, y, s, q, m0 >= high4))
    return result


def position(x, y, sector, q):
    """Edgel position in 12.4 fixed point."""
    if sector == 0:
        return 16 * x + q, 16 * y
    if sector == 2:
        return 16 * x, 16 * y + q
    if sector == 1:
        return 16 * x + q, 16 * y + q
    return 16 * x + q, 16 * y - q
