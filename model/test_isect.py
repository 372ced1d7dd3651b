import math
import random
import sys

import fp32
import isect
from fp32 import from_float as f32

INF = fp32.POS_INF
SEED = 0x15EC7


def _ray(origin, direction, t_min=0.0, t_max=math.inf):
    beat = [f32(v) for v in (*origin, *direction, t_min, t_max)]
    a = isect.ray_constant(*beat[3:6])
    return isect.RayBeat(*beat, a)


def _sphere(center, radius):
    return isect.Prim(*(f32(v) for v in (*center, radius, 0.0, 0.0, 0.0)), isect.KIND_SPHERE)


def _disk(center, normal, radius):
    return isect.Prim(*(f32(v) for v in (*center, radius, *normal)), isect.KIND_DISK)


# HAND-WORKED SPHERES AND DISKS
def test_sphere_exact_roots():
    ray = _ray((0, 0, 0), (0, 0, 1))
    terms = isect.sphere_terms(ray, _sphere((0, 0, 5), 1))
    assert terms["delta"] == f32(1.0)
    assert terms["t1"] == f32(4.0)
    assert terms["t2"] == f32(6.0)
    assert isect.sphere_hit(ray, _sphere((0, 0, 5), 1)) == (True, f32(4.0))


def test_sphere_range_limits():
    sphere = _sphere((0, 0, 5), 1)
    assert isect.sphere_hit(_ray((0, 0, 0), (0, 0, 1), 4.0, 10.0), sphere) == (True, f32(6.0))
    assert isect.sphere_hit(_ray((0, 0, 0), (0, 0, 1), 0.0, 4.0), sphere) == (True, f32(4.0))
    assert isect.sphere_hit(_ray((0, 0, 0), (0, 0, 1), 4.0, 6.0), sphere) == (True, f32(6.0))
    assert isect.sphere_hit(_ray((0, 0, 0), (0, 0, 1), 6.0, 9.0), sphere) == (False, INF)
    assert isect.sphere_hit(_ray((0, 0, 0), (0, 0, 1), 0.0, 3.5), sphere) == (False, INF)


def test_sphere_origin_inside():
    ray = _ray((0, 0, 5), (0, 0, 1))
    terms = isect.sphere_terms(ray, _sphere((0, 0, 5), 1))
    assert terms["b"] == fp32.NEG_ZERO
    assert terms["q"] == f32(-1.0)
    assert terms["t1"] == f32(1.0)
    assert terms["t2"] == f32(-1.0)
    assert isect.sphere_hit(ray, _sphere((0, 0, 5), 1)) == (True, f32(1.0))


def test_sphere_misses():
    assert isect.sphere_terms(_ray((0, 0, 0), (0, 0, 1)), _sphere((3, 0, 5), 1))["missed"]
    assert isect.sphere_hit(_ray((0, 0, 0), (0, 0, -1)), _sphere((0, 0, 5), 1)) == (False, INF)


def test_sphere_tangent():
    ray = _ray((0, 0, 0), (0, 0, 1))
    assert isect.sphere_hit(ray, _sphere((1, 0, 5), 1)) == (True, f32(5.0))


def test_disk_hit_and_edge():
    ray = _ray((1, 0, 0), (0, 0, 1))
    disk = _disk((0, 0, 5), (0, 0, 1), 2)
    terms = isect.disk_terms(ray, disk)
    assert terms["t"] == f32(5.0)
    assert terms["dist"] == f32(1.0)
    assert isect.disk_hit(ray, disk) == (True, f32(5.0))
    assert isect.disk_hit(ray, _disk((0, 0, 5), (0, 0, 1), 1)) == (True, f32(5.0))
    assert isect.disk_hit(ray, _disk((0, 0, 5), (0, 0, 1), 0.5)) == (False, INF)
    assert isect.disk_hit(_ray((1, 0, 0), (0, 0, 1), 0.0, 5.0), disk) == (True, f32(5.0))
    assert isect.disk_hit(_ray((1, 0, 0), (0, 0, 1), 5.0, 9.0), disk) == (False, INF)


def test_disk_parallel_ray():
    ray = _ray((0, 0, 0), (1, 0, 0))
    assert isect.disk_terms(ray, _disk((0, 0, 5), (0, 0, 1), 2))["t"] == INF
    assert isect.disk_hit(ray, _disk((0, 0, 5), (0, 0, 1), 2)) == (False, INF)
    assert isect.disk_terms(ray, _disk((0, 0, 0), (0, 0, 1), 2))["t"] == fp32.QNAN


def test_nan_fields_miss():
    nan = fp32.QNAN
    ray = _ray((0, 0, 0), (0, 0, 1))
    sphere = _sphere((0, 0, 5), 1)
    for field in ("center_x", "center_z", "radius"):
        prim = sphere._replace(**{field: nan})
        assert isect.primitive_result(ray, prim, 0) == isect.CHAIN_MISS, field
    for field in ("org_x", "dir_z", "t_min", "t_max", "a"):
        assert isect.primitive_result(ray._replace(**{field: nan}), sphere, 0) == isect.CHAIN_MISS, field

    # A sphere ignores its normal fields
    assert isect.primitive_result(ray, sphere._replace(normal_x=nan), 0).hit


def test_kind_none_and_reserved_never_hit():
    ray = _ray((0, 0, 0), (0, 0, 1))
    for kind in (isect.KIND_NONE, isect.KIND_RESERVED):
        assert isect.primitive_result(ray, _sphere((0, 0, 5), 1)._replace(kind=kind), 0) == isect.CHAIN_MISS


# CLOSEST-HIT SELECTION
def test_nearer_rules():
    miss = isect.CHAIN_MISS
    near = isect.Chain(1, 1, 2, f32(1.0))
    far = isect.Chain(1, 2, 3, f32(2.0))
    tie = isect.Chain(1, 2, 5, f32(1.0))
    at_infinity = isect.Chain(1, 1, 6, INF)
    assert isect.nearer(miss, miss) == miss
    assert isect.nearer(near, miss) == near
    assert isect.nearer(miss, far) == far
    assert isect.nearer(near, far) == near
    assert isect.nearer(far, near) == near
    assert isect.nearer(near, tie) == near
    assert isect.nearer(tie, near) == tie
    assert isect.nearer(miss, at_infinity) == at_infinity
    assert isect.nearer(isect.Chain(1, 1, 0, fp32.NEG_ZERO), isect.Chain(1, 1, 1, 0)).index == 0


def test_row_picks_lowest_index_on_tie():
    ray = _ray((0, 0, 0), (0, 0, 1))
    prims = [_sphere((0, 0, 50), 1)._replace(kind=isect.KIND_NONE)] * 8
    prims[5] = _sphere((0, 0, 5), 1)
    prims[2] = _disk((0, 0, 4), (0, 0, 1), 1)
    prims[7] = _disk((0, 0, 4), (0, 0, -1), 1)
    assert isect.row(ray, prims) == isect.Chain(1, isect.KIND_DISK, 2, f32(4.0))
    prims[2] = prims[2]._replace(kind=isect.KIND_NONE)
    assert isect.row(ray, prims) == isect.Chain(1, isect.KIND_SPHERE, 5, f32(4.0))


# WORD LAYOUTS
def test_word_layouts():
    request = isect.Request(*range(1, 9), 0xABCDEF, 0x5A)
    word = isect.pack_request(request)
    assert word & 0xFFFF_FFFF == 1
    assert (word >> 224) & 0xFFFF_FFFF == 8
    assert (word >> 256) & 0xFF_FFFF == 0xABCDEF
    assert word >> 280 == 0x5A
    assert isect.unpack_request(word) == request

    chain = isect.Chain(1, 2, 5, 0x4080_0000)
    assert isect.pack_chain(chain) == (1 << 37) | (2 << 35) | (5 << 32) | 0x4080_0000
    assert isect.unpack_chain(isect.pack_chain(chain)) == chain

    prim = isect.Prim(*range(1, 8), 2)
    assert isect.pack_prim(prim) >> 224 == 2
    assert isect.unpack_prim(isect.pack_prim(prim) | (0x3FFF_FFFF << 226)) == prim
    assert isect.pack_prim_beat(0, 6, 3) == (6 << 256) | (3 << 259)


def test_hit_word():
    hit = isect.hit_word(isect.Chain(1, 2, 5, 0x4080_0000), 0x123456, 0x9C)
    assert hit & 0xFFFF_FFFF == 0x4080_0000
    assert (hit >> 32) & 0xFFFF_FFFF == (0x123456 << 3) | 5
    assert (hit >> 64) & 0xFF == 0x9C
    assert hit >> 72 == 0b101

    miss = isect.hit_word(isect.CHAIN_MISS, 0x123456, 0x9C)
    assert miss & 0xFFFF_FFFF == INF
    assert (miss >> 32) & 0xFFFF_FFFF == 0x123456 << 3
    assert miss >> 72 == 0


# AGAINST DOUBLE PRECISION
def _reference_sphere(origin, direction, center, radius):
    f = [o - c for o, c in zip(origin, center)]
    a = sum(d * d for d in direction)
    b = -sum(x * d for x, d in zip(f, direction))
    discriminant = b * b - a * (sum(x * x for x in f) - radius * radius)
    if discriminant < 0:
        return None
    root = math.sqrt(discriminant)
    return sorted(((b - root) / a, (b + root) / a))


def test_sphere_against_double():
    rng = random.Random(SEED)
    compared = 0
    for _ in range(3000):
        origin = [rng.uniform(-10, 10) for _ in range(3)]
        direction = [rng.uniform(-1, 1) for _ in range(3)]
        center = [rng.uniform(-10, 10) for _ in range(3)]
        radius = rng.uniform(0.5, 8)
        origin, direction, center = ([fp32.to_float(f32(v)) for v in vector]
                                     for vector in (origin, direction, center))
        radius = fp32.to_float(f32(radius))

        reference = _reference_sphere(origin, direction, center, radius)
        terms = isect.sphere_terms(_ray(origin, direction), _sphere(center, radius))
        if reference is None:
            assert terms["missed"] or abs(fp32.to_float(terms["delta"])) < 1e-3 * radius * radius
            continue
        if terms["missed"]:
            continue
        near, far = sorted((fp32.to_float(terms["t1"]), fp32.to_float(terms["t2"])))
        scale = max(1.0, abs(reference[0]), abs(reference[1]))
        if reference[1] - reference[0] > 1e-2 * scale:
            assert math.isclose(near, reference[0], rel_tol=1e-3, abs_tol=1e-3)
            assert math.isclose(far, reference[1], rel_tol=1e-3, abs_tol=1e-3)
            compared += 1
    assert compared > 300


def test_disk_against_double():
    rng = random.Random(SEED + 1)
    compared = 0
    for _ in range(3000):
        origin = [fp32.to_float(f32(rng.uniform(-10, 10))) for _ in range(3)]
        direction = [fp32.to_float(f32(rng.uniform(-1, 1))) for _ in range(3)]
        center = [fp32.to_float(f32(rng.uniform(-10, 10))) for _ in range(3)]
        normal = [fp32.to_float(f32(rng.uniform(-1, 1))) for _ in range(3)]
        den = sum(d * n for d, n in zip(direction, normal))
        if abs(den) < 0.05:
            continue
        t = sum((c - o) * n for c, o, n in zip(center, origin, normal)) / den
        terms = isect.disk_terms(_ray(origin, direction), _disk(center, normal, 1.0))
        assert math.isclose(fp32.to_float(terms["t"]), t, rel_tol=1e-3, abs_tol=1e-3)
        compared += 1
    assert compared > 1000


def _main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(_main())
