# ----------------------------------------------------------------------------
# filter.py
# Separable 5x5 Gaussian-derivative gradients
# ----------------------------------------------------------------------------


def gradients(frame_pixels, W, H):
    """Return grad[cy][cx] = (gx, gy) for 2 <= cx <= W-3, 2 <= cy <= H-3, else None.

    frame_pixels is a list of H rows of W pixels. Pixels that never arrived
    may hold any value, since the localizer never uses what they affect.
    """
    grad = [[None] * W for _ in range(H)]
    for y in range(4, H):
        r0, r1, r2, r3, r4 = frame_pixels[y - 4:y + 1]

        # vertical pass
        sv = [r0[x] + 4 * r1[x] + 6 * r2[x] + 4 * r3[x] + r4[x] for x in range(W)]
        dv = [-r0[x] - 2 * r1[x] + 2 * r3[x] + r4[x] for x in range(W)]

        # horizontal pass
        out = grad[y - 2]
        for x in range(4, W):
            gx = (-sv[x - 4] - 2 * sv[x - 3] + 2 * sv[x - 1] + sv[x]) >> 4
            gy = (dv[x - 4] + 4 * dv[x - 3] + 6 * dv[x - 2] + 4 * dv[x - 1] + dv[x]) >> 4
            out[x - 2] = (gx, gy)
    return grad
