from collections import namedtuple

import fp32
from fp32 import add, div, le, lt, mul, neg, sqrt, sub

KIND_NONE = 0
KIND_SPHERE = 1
KIND_DISK = 2
KIND_RESERVED = 3

COLUMNS = 4
PRIMS_PER_LEAF = 8

Request = namedtuple("Request", "org_x org_y org_z dir_x dir_y dir_z t_min t_max leaf tag")
RayBeat = namedtuple("RayBeat", "org_x org_y org_z dir_x dir_y dir_z t_min t_max a")
Prim = namedtuple("Prim", "center_x center_y center_z radius normal_x normal_y normal_z kind")
Chain = namedtuple("Chain", "hit kind index t")

CHAIN_MISS = Chain(0, KIND_NONE, 0, fp32.POS_INF)


# FIELD PACKING
def _pack(values, widths):
    word = 0
    position = 0
    for value, width in zip(values, widths):
        assert 0 <= value < (1 << width), f"field {value:#x} wider than {width} bits"
        word |= value << position
        position += width
    return word


def _unpack(word, widths):
    values = []
    for width in widths:
        values.append(word & ((1 << width) - 1))
        word >>= width
    return values


REQUEST_WIDTHS = (32,) * 8 + (24, 8)
RAY_BEAT_WIDTHS = (32,) * 9
PRIM_WIDTHS = (32,) * 7 + (2,)
CHAIN_WIDTHS = (32, 3, 2, 1)


def pack_request(request):
    return _pack(request, REQUEST_WIDTHS)


def unpack_request(word):
    return Request(*_unpack(word, REQUEST_WIDTHS))


def pack_ray_beat(beat):
    return _pack(beat, RAY_BEAT_WIDTHS)


def unpack_ray_beat(word):
    return RayBeat(*_unpack(word, RAY_BEAT_WIDTHS))


def pack_prim(prim):
    """Primitive record, 256 bits, reserved bits 255:226 zero."""
    return _pack(prim, PRIM_WIDTHS)


def unpack_prim(word):
    """Primitive record from 256 bits; the reserved bits are ignored."""
    return Prim(*_unpack(word, PRIM_WIDTHS))


def pack_prim_beat(prim_word, index, dest):
    """Primitive beat: record 255:0, index 258:256, dest 260:259."""
    assert 0 <= index < PRIMS_PER_LEAF and 0 <= dest < COLUMNS
    return prim_word | (index << 256) | (dest << 259)


def pack_chain(chain):
    return _pack((chain.t, chain.index, chain.kind, chain.hit), CHAIN_WIDTHS)


def unpack_chain(word):
    t, index, kind, hit = _unpack(word, CHAIN_WIDTHS)
    return Chain(hit, kind, index, t)


def hit_word(chain, leaf, tag):
    """96-bit hit word; a miss keeps the leaf pointer and gives index 0."""
    if not chain.hit:
        chain = CHAIN_MISS
    status = chain.hit | (chain.kind << 1)
    prim_id = (leaf << 3) | chain.index
    return chain.t | (prim_id << 32) | (tag << 64) | (status << 72)


# RAY SETUP
def ray_constant(dir_x, dir_y, dir_z):
    return add(add(mul(dir_x, dir_x), mul(dir_y, dir_y)), mul(dir_z, dir_z))


def ray_beat(request):
    a = ray_constant(request.dir_x, request.dir_y, request.dir_z)
    return RayBeat(*request[:8], a)


# PRIMITIVE TESTS
def counts(t, ray):
    return lt(ray.t_min, t) and le(t, ray.t_max)


def dot(x, y):
    """Dot product summed left to right: (x0*y0 + x1*y1) + x2*y2."""
    return add(add(mul(x[0], y[0]), mul(x[1], y[1])), mul(x[2], y[2]))


def sphere_terms(ray, prim):
    """Every named value of the sphere sequence, for tracing a case."""
    direction = (ray.dir_x, ray.dir_y, ray.dir_z)
    f = (sub(ray.org_x, prim.center_x), sub(ray.org_y, prim.center_y), sub(ray.org_z, prim.center_z))
    terms = {"f": f}

    p = dot(f, direction)
    b = neg(p)
    s = div(b, ray.a)
    l = tuple(add(f[i], mul(s, direction[i])) for i in range(3))
    terms.update(p=p, b=b, s=s, l=l)

    rr = mul(prim.radius, prim.radius)
    ll = dot(l, l)
    delta = sub(rr, ll)
    terms.update(rr=rr, ll=ll, delta=delta, missed=lt(delta, fp32.POS_ZERO))
    if terms["missed"]:
        return terms

    ad = mul(ray.a, delta)
    sq = sqrt(ad)
    q = add(b, sq) if fp32.sign_of(b) == 0 else sub(b, sq)
    bs = mul(b, s)
    cnear = sub(bs, delta)
    terms.update(ad=ad, sq=sq, q=q, bs=bs, cnear=cnear, t1=div(cnear, q), t2=div(q, ray.a))
    return terms


def sphere_hit(ray, prim):
    """(hit, t) of the nearer counting root; t1 wins when both are equal."""
    terms = sphere_terms(ray, prim)
    if terms["missed"]:
        return False, fp32.POS_INF

    t1, t2 = terms["t1"], terms["t2"]
    near_counts = counts(t1, ray)
    far_counts = counts(t2, ray)
    if near_counts and far_counts:
        return True, t1 if le(t1, t2) else t2
    if near_counts:
        return True, t1
    if far_counts:
        return True, t2
    return False, fp32.POS_INF


def disk_terms(ray, prim):
    direction = (ray.dir_x, ray.dir_y, ray.dir_z)
    normal = (prim.normal_x, prim.normal_y, prim.normal_z)
    f = (sub(ray.org_x, prim.center_x), sub(ray.org_y, prim.center_y), sub(ray.org_z, prim.center_z))
    g = tuple(neg(component) for component in f)

    num = dot(g, normal)
    den = dot(direction, normal)
    t = div(num, den)
    p = tuple(add(f[i], mul(t, direction[i])) for i in range(3))
    pp = dot(p, p)
    dist = sqrt(pp)
    return {"f": f, "g": g, "num": num, "den": den, "t": t, "p": p, "pp": pp, "dist": dist,
            "inside": le(dist, prim.radius)}


def disk_hit(ray, prim):
    terms = disk_terms(ray, prim)
    if counts(terms["t"], ray) and terms["inside"]:
        return True, terms["t"]
    return False, fp32.POS_INF


def primitive_result(ray, prim, index):
    if prim.kind == KIND_SPHERE:
        hit, t = sphere_hit(ray, prim)
    elif prim.kind == KIND_DISK:
        hit, t = disk_hit(ray, prim)
    else:
        hit = False
    if not hit:
        return CHAIN_MISS
    return Chain(1, prim.kind, index, t)


# CLOSEST HIT
def nearer(first, second):
    """Nearer of two chain words; a hit beats a miss and first wins a tie."""
    if not first.hit and not second.hit:
        return CHAIN_MISS
    if not second.hit:
        return first
    if not first.hit:
        return second
    return second if lt(second.t, first.t) else first


def tile(ray, prim_low, prim_high, column, east):
    """Chain output of tile `column` for its primitives 2c and 2c+1."""
    own = nearer(primitive_result(ray, prim_low, 2 * column),
                 primitive_result(ray, prim_high, 2 * column + 1))
    return nearer(own, east)


def row(ray, prims):
    """Closest hit of a ray over a leaf's eight primitives, column 3 first."""
    assert len(prims) == PRIMS_PER_LEAF
    chain = CHAIN_MISS
    for column in reversed(range(COLUMNS)):
        chain = tile(ray, prims[2 * column], prims[2 * column + 1], column, chain)
    return chain


def array_hit(request_word, leaf_words):
    """Hit word for one request word against its leaf's eight record words."""
    request = unpack_request(request_word)
    prims = [unpack_prim(word) for word in leaf_words]
    return hit_word(row(ray_beat(request), prims), request.leaf, request.tag)
