# ----------------------------------------------------------------------------
# merger.py
# Joins adjacent segments that fit one line
# ----------------------------------------------------------------------------


def merge_test(moments, tol):
    n, su, sv, suu, svv, suv = moments
    a = n * suu - su * su
    b = n * svv - sv * sv
    c = abs(n * suv - su * sv)
    t = (tol * tol * n * n) >> 4
    s = max(0, max(a, b, c, t).bit_length() - 16)
    a >>= s
    b >>= s
    c >>= s
    t >>= s
    return not (a > t and b > t and (a - t) * (b - t) > c * c)


def add_moments(p, q):
    return tuple(x + y for x, y in zip(p, q))


def moments_of(segment):
    return (segment.n, segment.su, segment.sv, segment.suu, segment.svv, segment.suv)


def merge(segments):
    """Return the vertex list [(X, Y, last)] of a segment stream."""
    vertices = []
    pending = None
    for seg in segments:
        if seg.first:
            vertices.append((seg.sx, seg.sy, False))
            pending = {"end": (seg.ex, seg.ey), "moments": moments_of(seg),
                       "unscanned": seg.unscanned}
        else:
            merged = False
            if not pending["unscanned"] and not seg.unscanned:
                total = add_moments(pending["moments"], moments_of(seg))
                if merge_test(total, seg.merge_tol):
                    pending["end"] = (seg.ex, seg.ey)
                    pending["moments"] = total
                    merged = True
            if not merged:
                vertices.append((pending["end"][0], pending["end"][1], False))
                pending = {"end": (seg.ex, seg.ey), "moments": moments_of(seg),
                           "unscanned": seg.unscanned}
        if seg.last:
            vertices.append((pending["end"][0], pending["end"][1], True))
            pending = None
    return vertices


def vertex_word(vertex):
    x, y, _ = vertex
    return ((y & 0xFFFF) << 16) | (x & 0xFFFF)
