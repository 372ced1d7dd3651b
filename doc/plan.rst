Intersection array: plan
========================

The intersection array tests rays against the spheres and disks of a leaf for one shader cluster of the GPU's
ray-tracing unit. Traversal hands over a ray with a leaf pointer; the array makes sure the leaf is resident in one of
four leaf buffers, streams the ray and the leaf's eight primitives east along the matching row of four tiles, and
returns the closest hit. One tile, ``isect_tile``, is hardened once and placed sixteen times in four rows of four
under the top level ``isect_array``, with the control column and its seven SRAMs at the west. The ports, registers
and handshakes are specified in the interface document; this plan gives the arithmetic, the tile's schedule, the
clocking, the floorplan and the budgets they are derived from.

Arithmetic
----------

Every operation is IEEE 754 binary32 with round to nearest even, and nothing is fused. We flush subnormals:

- A subnormal operand is read as a zero of the same sign.
- A result is rounded to 24 significant bits, nearest even, as if the exponent were unbounded. If the rounded
  magnitude is below 2^-126 the result is a zero with the exact result's sign; if it is 2^128 or more it is an
  infinity with that sign.
- Zero signs follow IEEE 754: x + (-x) is +0, (-0) + (-0) is -0, and sqrt(-0) is -0.
- An invalid operation (inf - inf, 0 x inf, 0/0, inf/inf, the square root of a negative non-zero number) or a NaN
  operand gives the canonical NaN 7fc00000. A finite non-zero number divided by zero is an infinity with the
  exclusive-or of the signs.
- Divide and square root are correctly rounded.
- Comparisons are IEEE ordered comparisons: -0 equals +0, and any comparison with a NaN is false.

Negation, written neg(x), flips the sign bit and is exact. Sums are taken left to right, x then y then z, with the
parentheses shown. The dispatcher computes the ray constant once per pair:

- a = (dx·dx + dy·dy) + dz·dz

A tile computes, for each of its primitives, with c the center, r the radius and n the normal:

- f = o - c, componentwise (fx = ox - cx and so on).

Sphere:

1. p = (fx·dx + fy·dy) + fz·dz, and b = neg(p)
2. s = b / a
3. l = f + s·d, componentwise (lx = fx + s·dx and so on)
4. rr = r·r, ll = (lx·lx + ly·ly) + lz·lz, delta = rr - ll; the sphere is missed if delta < 0
5. ad = a·delta, sq = sqrt(ad)
6. q = b + sq if the sign bit of b is 0, else q = b - sq
7. bs = b·s, cnear = bs - delta
8. t1 = cnear / q, t2 = q / a

That is twelve multiplies, thirteen additions, three divides and one square root. cnear equals |f|² - r², so t1 and
t2 are the two roots without cancellation. The hit is the smaller of t1 and t2 that counts, t1 if both count and
are equal.

Disk:

1. g = neg(f), componentwise
2. num = (gx·nx + gy·ny) + gz·nz, den = (dx·nx + dy·ny) + dz·nz
3. t = num / den
4. p = f + t·d, componentwise
5. pp = (px·px + py·py) + pz·pz, dist = sqrt(pp)
6. the disk is inside when dist <= r

That is twelve multiplies, twelve additions, one divide and one square root.

A root t counts when t_min < t and t <= t_max. A disk hits when its t counts and it is inside. A NaN anywhere
reaches t or the tests above, whose comparisons are then false, so the primitive misses. Kind 0 (none) and kind 3
never hit. A tile's own result is the nearer hit of its two primitives (a hit beats a miss, and the lower index wins
a tie); the hit chain keeps the nearer of a tile's own result and the east one, the tile's own on a tie, since its
indexes are lower.
