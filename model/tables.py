"""Fixed tables of the softmax and layer normalization."""


def exponent(d):
    """Return floor(255 * 2^(-d/8) + 0.5) without floating point."""
    # Take the largest k with k - 1/2 <= 255 * 2^(-d/8), that is (2k - 1)^8 * 2^d <= 510^8.
    k = 0
    while (2 * k + 1) ** 8 * 2 ** d <= 510 ** 8:
        k += 1
    return k


def reciprocal(t):
    """Return floor(2^14 / (64 + t) + 0.5)."""
    return (2 ** 15 + 64 + t) // (2 * (64 + t))


def reciprocal_square_root(t):
    """Return floor(128 / sqrt((1 + f/32) * (1 + odd)) + 0.5) for t = 32 * odd + f."""
    odd, f = divmod(t, 32)
    # Take the largest k with (2k - 1)^2 * (32 + f) * (1 + odd) <= 2^21.
    k = 0
    while (2 * k + 1) ** 2 * (32 + f) * (1 + odd) <= 2 ** 21:
        k += 1
    return k


EXP = tuple(exponent(d) for d in range(64))
RECIP = tuple(reciprocal(t) for t in range(64))
RSQRT = tuple(reciprocal_square_root(t) for t in range(64))
