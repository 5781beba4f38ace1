#!/usr/bin/env python3
"""Golden vectors of the yecla_lrr arithmetic from a second, independent integer implementation."""
import random
import sys


def rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sw(x, w):
    x &= (1 << w) - 1
    return x - (1 << w) if x >> (w - 1) else x


def uw(x, w):
    return x & ((1 << w) - 1)


def fields(road):
    z = [sw((road >> (10 * i)) & 0x7F, 7) for i in range(8)]
    w = [(road >> (10 * i + 7)) & 7 for i in range(8)]
    K = (road >> 80) & 0xFFFFFF
    E = (road >> 104) & 0x1F
    return z, w, K, E


def tidx(i, k):
    if i > k:
        i, k = k, i
    return 8 * i - i * (i - 1) // 2 + (k - i)


def reference(road, pos):
    z, w, K, E = fields(road)
    p = [(pos >> (16 * i)) & 0xFFFF for i in range(8)]
    live = [p[i] for i in range(8) if w[i] > 0]
    if not live:
        return 0
    return (min(live) + max(live)) // 2


def full(road, radii, pos):
    z, w, K, E = fields(road)
    r = [(radii >> (10 * i)) & 0x3FF for i in range(8)]
    p = [(pos >> (16 * i)) & 0xFFFF for i in range(8)]
    S0 = uw(sum(w), 6)
    S1 = sw(sum(w[i] * z[i] for i in range(8)), 13)
    S2 = uw(sum(w[i] * z[i] ** 2 for i in range(8)), 18)
    M = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for k in range(i, 8):
            Q = sw(S2 - S1 * (z[i] + z[k]) + S0 * z[i] * z[k], 21)
            val = (w[i] << 28 if i == k else 0) - rnd(32 * w[i] * w[k] * Q * K, E)
            M[i][k] = M[k][i] = sw(val, 32)
    c = [[sw(rnd(32 * w[i] * (S2 - S1 * z[i]) * K, E), 32) for i in range(8)],
         [sw(rnd(32 * w[i] * (S0 * z[i] - S1) * K, E), 32) for i in range(8)]]
    P = reference(road, pos)
    u = [sw(p[i] + r[i] - P, 18) for i in range(8)]
    v = [sw(rnd(sum(M[i][k] * u[k] for k in range(8)), 20), 28) for i in range(8)]
    y0 = [sw(rnd(2 * r[i] * v[i], 8), 31) for i in range(8)]
    c0 = sw(rnd(sum(v[i] * u[i] for i in range(8)), 8), 35)
    T = [0] * 36
    for i in range(8):
        for k in range(i, 8):
            T[tidx(i, k)] = sw(rnd(4 * r[i] * r[k] * M[i][k], 28), 26)
    theta = [sw(rnd(sum(c[n][i] * u[i] for i in range(8)), 20), 32) for n in range(2)]
    steps = [0] * 16
    for k in range(8):
        for n in range(2):
            steps[2 * k + n] = sw(rnd(2 * r[k] * c[n][k], 20), 32)
    tab = dict(t=T, y0=y0, c0=c0, theta=theta, steps=steps, usable=1)
    st = dict(w=w, r=r, M=M, c=c, v=v, P=P)
    return tab, st


def drop(tab, st, j):
    w, r, M, c, v = st['w'], st['r'], st['M'], st['c'], st['v']
    usable = 1 if (w[j] > 0 and M[j][j] >= (1 << 24)) else 0
    R = uw((1 << 52) // M[j][j], 29) if usable else 0
    G = [sw(rnd(2 * r[i] * M[i][j], 16), 27) for i in range(8)]
    H = [sw(rnd(G[i] * R, 24), 31) for i in range(8)]
    T = [0] * 36
    for i in range(8):
        for k in range(i, 8):
            T[tidx(i, k)] = 0 if (i == j or k == j) else sw(tab['t'][tidx(i, k)] - rnd(G[i] * H[k], 24), 26)
    y0 = [0 if i == j else sw(tab['y0'][i] - rnd(H[i] * v[j], 20), 31) for i in range(8)]
    U = sw(rnd(v[j] * R, 24), 32)
    c0 = sw(tab['c0'] - rnd(v[j] * U, 16), 35)
    Z = [sw(rnd(c[n][j] * R, 24), 36) for n in range(2)]
    steps = [0] * 16
    for k in range(8):
        for n in range(2):
            steps[2 * k + n] = 0 if k == j else sw(tab['steps'][2 * k + n] - rnd(Z[n] * G[k], 32), 32)
    theta = [sw(tab['theta'][n] - rnd(Z[n] * v[j], 28), 32) for n in range(2)]
    return dict(t=T, y0=y0, c0=c0, theta=theta, steps=steps, usable=usable)


def hit_of(set_index, n):
    if set_index == 0:
        return n
    j = set_index - 1
    return n if n < j else n + 1


def pattern(set_index, g):
    b = g ^ (g >> 1)
    x = 0
    for n in range(8 if set_index == 0 else 7):
        if (b >> n) & 1:
            x |= 1 << hit_of(set_index, n)
    return x


def closed(tab, x):
    T = tab['t']
    chi = tab['c0']
    y = list(tab['y0'])
    for k in range(8):
        if (x >> k) & 1:
            chi -= 2 * tab['y0'][k]
            for i in range(8):
                if (x >> i) & 1:
                    chi += T[tidx(i, k)]
    for i in range(8):
        y[i] = sw(y[i] - sum(T[tidx(i, k)] for k in range(8) if (x >> k) & 1), 31)
    return sw(chi, 35), y


def walk_lane(tab, set_index, lane, lanes):
    N = 256 if set_index == 0 else 128
    g0 = lane * N // lanes
    g1 = (lane + 1) * N // lanes - 1
    x = pattern(set_index, g0)
    chi, y = closed(tab, x)
    best, bx = chi, x
    T = tab['t']
    for g in range(g0 + 1, g1 + 1):
        n = (g & -g).bit_length() - 1
        h = hit_of(set_index, n)
        if (x >> h) & 1:
            chi = sw(chi + T[tidx(h, h)] + 2 * y[h], 35)
            y = [sw(y[i] + T[tidx(i, h)], 31) for i in range(8)]
        else:
            chi = sw(chi + T[tidx(h, h)] - 2 * y[h], 35)
            y = [sw(y[i] - T[tidx(i, h)], 31) for i in range(8)]
        x ^= 1 << h
        if chi < best:
            best, bx = chi, x
    return best, bx


def walk_set(tab, set_index, lanes):
    best = None
    for lane in range(lanes):
        c, x = walk_lane(tab, set_index, lane, lanes)
        if best is None or c < best[0]:
            best = (c, x)
    return best


def clamp(v, lo, hi):
    return max(lo, min(hi, v))


def resolve(road, radii, pos, cut, lanes):
    tab, st = full(road, radii, pos)
    full_chi, full_x = walk_set(tab, 0, lanes)
    bestd = None
    for j in range(8):
        d = drop(tab, st, j)
        c, x = walk_set(d, 1 + j, lanes)
        if d['usable'] and (bestd is None or c < bestd[0]):
            bestd = (c, x, j, d)
    if (full_chi >> 8) <= cut or bestd is None:
        chi, x, dropped, ch = full_chi, full_x, 0, tab
    else:
        chi, x, j, ch = bestd
        dropped = 8 | j
    th = [ch['theta'][n] - sum(ch['steps'][2 * k + n] for k in range(8) if (x >> k) & 1) for n in range(2)]
    return dict(signs=x, dropped=dropped,
                offset=clamp(rnd(th[0], 8) + st['P'], 0, 65535),
                slope=clamp(rnd(th[1], 4), -32768, 32767),
                chi2=clamp(chi >> 8, 0, (1 << 24) - 1),
                passed=1 if (chi >> 8) <= cut else 0,
                chi2_full=full_chi, chi2_internal=chi)


def table_hash(tab):
    h = 0
    vals = list(tab['t']) + list(tab['y0']) + [tab['c0']] + list(tab['theta']) + list(tab['steps']) + [tab['usable']]
    for v in vals:
        h = (h * 1000003 + (v & ((1 << 64) - 1))) & ((1 << 64) - 1)
    return h


def make_road(z, w):
    road = 0
    for i in range(8):
        road |= (z[i] & 0x7F) << (10 * i)
        road |= (w[i] & 7) << (10 * i + 7)
    S0 = sum(w)
    S1 = sum(w[i] * z[i] for i in range(8))
    S2 = sum(w[i] * z[i] ** 2 for i in range(8))
    det = S0 * S2 - S1 * S1
    if det <= 0:
        return road
    E = (det - 1).bit_length()
    from fractions import Fraction
    K = int(Fraction(1 << (E + 23), det) + Fraction(1, 2))
    assert (1 << 23) <= K < (1 << 24)
    return road | (K << 80) | (E << 104)


def vector(rng, kind):
    if kind == 'random':
        road = rng.getrandbits(128)
        radii = rng.getrandbits(80)
        pos = rng.getrandbits(128)
    elif kind == 'edge':
        choice = rng.randrange(4)
        z = [rng.randrange(-64, 64) for _ in range(8)]
        w = [rng.choice([0, 7]) for _ in range(8)]
        road = make_road(z, w) | (rng.getrandbits(19) << 109)
        if choice == 0:
            road &= ~(0x1F << 104)
            road |= 31 << 104
        radii = sum(rng.choice([0, 1023]) << (10 * i) for i in range(8))
        pos = sum(rng.choice([0, 65535, rng.getrandbits(16)]) << (16 * i) for i in range(8))
    else:
        z = [-28 + 8 * i + rng.randrange(-3, 4) for i in range(8)]
        w = [rng.randrange(0, 8) for _ in range(8)]
        road = make_road(z, w)
        base = rng.randrange(2000, 60000)
        radii = rng.getrandbits(80)
        pos = sum(((base + rng.randrange(-6000, 6000)) & 0xFFFF) << (16 * i) for i in range(8))
    cut = rng.choice([0, 1, 4, 100, rng.getrandbits(24)])
    return road, radii, pos, cut


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 30
    rng = random.Random(seed)
    kinds = ['plausible', 'random', 'edge']
    for n in range(count):
        road, radii, pos, cut = vector(rng, kinds[n % 3])
        tab, st = full(road, radii, pos)
        hashes = [table_hash(tab)] + [table_hash(drop(tab, st, j)) for j in range(8)]
        res = [resolve(road, radii, pos, cut, lanes) for lanes in (4, 5)]
        out = ['%032x' % road, '%020x' % radii, '%032x' % pos, '%06x' % cut, '%04x' % reference(road, pos)]
        out += ['%016x' % h for h in hashes]
        for r in res:
            out += ['%02x' % r['signs'], '%x' % r['dropped'], '%04x' % r['offset'], '%04x' % (r['slope'] & 0xFFFF),
                    '%06x' % r['chi2'], '%x' % r['passed'], '%09x' % (r['chi2_full'] & ((1 << 35) - 1)),
                    '%09x' % (r['chi2_internal'] & ((1 << 35) - 1))]
        print(' '.join(out))



def walk_hash(road, radii, pos, lanes):
    """Hash of every visited chi-square of every lane of every set, and whether a y wrapped."""
    tab, st = full(road, radii, pos)
    tables = [tab] + [drop(tab, st, j) for j in range(8)]
    h = 0
    wrapped = False
    mask = (1 << 64) - 1
    for s, t in enumerate(tables):
        N = 256 if s == 0 else 128
        T = t['t']
        for lane in range(lanes):
            g0 = lane * N // lanes
            g1 = (lane + 1) * N // lanes - 1
            x = pattern(s, g0)
            chi, y = closed(t, x)
            h = (h * 1000003 + (chi & mask)) & mask
            for g in range(g0 + 1, g1 + 1):
                n = (g & -g).bit_length() - 1
                k = hit_of(s, n)
                sign = -1 if (x >> k) & 1 else 1
                chi = sw(chi + T[tidx(k, k)] - 2 * sign * y[k], 35)
                new = [y[i] - sign * T[tidx(i, k)] for i in range(8)]
                if any(sw(v, 31) != v for v in new):
                    wrapped = True
                y = [sw(v, 31) for v in new]
                x ^= 1 << k
                h = (h * 1000003 + (chi & mask)) & mask
    return h, wrapped


if __name__ == '__main__':
    main()
