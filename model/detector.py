import math
from dataclasses import dataclass

import numpy as np

from . import kf_model
from .kf_ops import COVARIANCE, COVARIANCE_FRACTION

PHI_LSB = 2 * math.pi / 65536
LENGTH_LSB = 16e-6
KAPPA_LSB = PHI_LSB / 65536 / LENGTH_LSB
T_LSB = 2.0 ** -12
FIELD_TESLA = 2.0


@dataclass(frozen=True)
class Layer:
    radius: float
    half_length: float
    pitch_phi: float
    pitch_z: float
    thickness: float


LAYERS = (
    Layer(0.030, 0.130, 25e-6, 100e-6, 0.008),
    Layer(0.065, 0.130, 25e-6, 100e-6, 0.008),
    Layer(0.105, 0.200, 50e-6, 150e-6, 0.010),
    Layer(0.160, 0.270, 50e-6, 150e-6, 0.010),
)

# SEED RESOLUTION AT THE BEAM LINE
SEED_SIGMA_PHI = 0.8e-3
SEED_SIGMA_KAPPA = 60 * KAPPA_LSB
SEED_SIGMA_Z0 = 0.5e-3
SEED_SIGMA_COT = 2.5e-3

REFERENCE_PT = 2.0
N_SIGMA = 3.0
H_LIMITS_P = (4, 1024)
H_LIMITS_Z = (4, 2047)
DET_FLOOR = 16
IDLE_TIMEOUT = 256


def radius_word(layer):
    return round(layer.radius / LENGTH_LSB)


def scattering_angle(momentum, thickness):
    if thickness <= 0:
        return 0.0
    return 0.0136 / momentum * math.sqrt(thickness) * (1 + 0.038 * math.log(thickness))


def eta_cot(eta):
    return (eta - 16 + 0.5) * 0.5


def scattering_terms(index, eta):
    cot = eta_cot(eta)
    sin_theta = 1 / math.sqrt(1 + cot * cot)
    layer = LAYERS[index]
    theta = scattering_angle(REFERENCE_PT / sin_theta, layer.thickness / sin_theta)

    # The filter's slope moves phi linearly in radius, while a kink moves the track
    # by angle x distance / radius at the next inner layer. The term is therefore the
    # slope change that gives that displacement there.
    lever = LAYERS[index - 1].radius if index > 0 else layer.radius
    slope = theta / sin_theta / lever / KAPPA_LSB
    cot_kink = theta / (sin_theta * sin_theta) / T_LSB
    term_k = round(slope * slope * 2.0 ** (2 * COVARIANCE_FRACTION["K"]))
    term_t = round(cot_kink * cot_kink * 2.0 ** (2 * COVARIANCE_FRACTION["T"]))
    return min(term_k, 255), min(term_t, 255)


def measurement_variance(layer):
    sigma_phi = layer.pitch_phi / math.sqrt(12) / layer.radius / PHI_LSB
    sigma_z = layer.pitch_z / math.sqrt(12) / LENGTH_LSB
    variance_p = (sigma_phi ** 2 + 1 / 12) * 2.0 ** (2 * COVARIANCE_FRACTION["P"])
    variance_z = (sigma_z ** 2 + 1 / 12) * 2.0 ** (2 * COVARIANCE_FRACTION["Z"])
    return round(variance_p), round(variance_z)


def initial_covariance():
    sigma = {
        "P": SEED_SIGMA_PHI / PHI_LSB,
        "Z": SEED_SIGMA_Z0 / LENGTH_LSB,
        "K": SEED_SIGMA_KAPPA / KAPPA_LSB,
        "T": SEED_SIGMA_COT / T_LSB,
    }
    words = []
    for pair in COVARIANCE:
        if pair[0] == pair[1]:
            value = sigma[pair[0]] ** 2 * 2.0 ** (2 * COVARIANCE_FRACTION[pair[0]])
            words.append(min(round(value), 32767))
        else:
            words.append(0)
    return words


def row_scale(layer):
    pixels = 2 * math.pi * layer.radius / layer.pitch_phi
    group = math.ceil(pixels / 1023)
    return min(round(pixels / group * 64), 65535)


def registers():
    writes = [
        (kf_model.IDLE_TIMEOUT, IDLE_TIMEOUT),
        (kf_model.DET_FLOOR, DET_FLOOR & 0xFFFFFFFF),
        (kf_model.N_SIGMA, (round(N_SIGMA * 16) << 8) | round(N_SIGMA * 16)),
        (kf_model.H_LIMIT_P, (H_LIMITS_P[1] << 16) | H_LIMITS_P[0]),
        (kf_model.H_LIMIT_Z, (H_LIMITS_Z[1] << 16) | H_LIMITS_Z[0]),
    ]
    for index, layer in enumerate(LAYERS):
        variance_p, variance_z = measurement_variance(layer)
        writes.append((kf_model.MEAS_VAR + 4 * index, (variance_z << 16) | variance_p))
    for index, word in enumerate(initial_covariance()):
        writes.append((kf_model.INIT_COV + 4 * index, word & 0xFFFF))
    for index, layer in enumerate(LAYERS):
        for eta in range(32):
            term_k, term_t = scattering_terms(index, eta)
            word0 = (radius_word(layer) << 16) | (term_k << 8) | term_t
            word1 = (row_scale(layer) << 16) | 65535
            writes.append((kf_model.GEOMETRY_BASE + 4 * kf_model.geometry_address(index, eta, 0), word0))
            writes.append((kf_model.GEOMETRY_BASE + 4 * kf_model.geometry_address(index, eta, 1), word1))
    return writes


def configure(block, enable=True):
    for address, data in registers():
        block.write_reg(address, data)
    if enable:
        block.write_reg(kf_model.CONTROL, 1)


# SIMULATED TRACKS
@dataclass
class Track:
    seed: int
    hits: list
    truth: dict


def circle_crossing(centre, radius, angle, turn, target):
    distance = math.hypot(*centre)
    cosine = (target * target - distance * distance - radius * radius) / (2 * radius * distance)
    if abs(cosine) > 1:
        return None
    base = math.atan2(centre[1], centre[0])
    best = None
    for sign in (1, -1):
        candidate = base + sign * math.acos(cosine)
        advance = (turn * (candidate - angle)) % (2 * math.pi)
        if advance > 1e-12 and (best is None or advance < best[0]):
            best = (advance, candidate)
    return best


def simulate_track(generator, tag, pt=None, cot=None, z0=None, efficiency=1.0):
    charge = generator.choice((-1, 1))
    pt = pt if pt is not None else 1 / generator.uniform(1 / 20.0, 1 / REFERENCE_PT)
    cot = cot if cot is not None else generator.uniform(-1.5, 1.5)
    z = z0 if z0 is not None else float(np.clip(generator.normal(0, 0.03), -0.06, 0.06))
    direction = generator.uniform(-math.pi, math.pi)
    radius = pt / (0.3 * FIELD_TESLA)
    turn = -charge
    position = (0.0, 0.0)
    hits = []
    points = []
    for index, layer in enumerate(LAYERS):
        centre = (position[0] + radius * math.sin(direction) * charge,
                  position[1] - radius * math.cos(direction) * charge)
        angle = math.atan2(position[1] - centre[1], position[0] - centre[0])
        crossing = circle_crossing(centre, radius, angle, turn, layer.radius)
        if crossing is None:
            return None
        advance, angle = crossing
        position = (centre[0] + radius * math.cos(angle), centre[1] + radius * math.sin(angle))
        z += cot * radius * advance
        direction = angle + turn * math.pi / 2
        points.append((position, z, direction, cot))
        if abs(z) < layer.half_length and generator.random() < efficiency:
            phi = math.atan2(position[1], position[0])
            arc = (math.floor(phi * layer.radius / layer.pitch_phi) + 0.5) * layer.pitch_phi
            z_pixel = (math.floor(z / layer.pitch_z) + 0.5) * layer.pitch_z
            azimuth = round(arc / layer.radius / PHI_LSB) % 65536
            z_word = int(np.clip(round(z_pixel / LENGTH_LSB), -32768, 32767))
            hits.append(kf_model.pack_hit(index, tag, azimuth, z_word))
        sin_theta = 1 / math.sqrt(1 + cot * cot)
        theta = scattering_angle(pt / sin_theta, layer.thickness / sin_theta)
        direction += generator.normal(0, theta) / sin_theta
        polar = math.atan2(1, cot) + generator.normal(0, theta)
        cot = math.cos(polar) / math.sin(polar)

    position, z_outer, direction_outer, cot_outer = points[-1]
    outer_radius = LAYERS[-1].radius
    phi_outer = math.atan2(position[1], position[0])
    slope = math.tan(direction - phi_outer) / outer_radius
    truth = {
        "phi0": phi_outer - slope * outer_radius,
        "kappa": slope,
        "z0": z_outer - cot * outer_radius,
        "cot": cot,
        "pt": pt,
        "charge": charge,
        "points": points,
    }
    phi0 = truth["phi0"] + generator.normal(0, SEED_SIGMA_PHI)
    kappa = truth["kappa"] + generator.normal(0, SEED_SIGMA_KAPPA)
    seed_z0 = truth["z0"] + generator.normal(0, SEED_SIGMA_Z0)
    seed_cot = truth["cot"] + generator.normal(0, SEED_SIGMA_COT)
    seed = kf_model.pack_seed(
        tag,
        int(np.clip(round(seed_z0 / LENGTH_LSB), -4096, 4095)),
        int(np.clip(round(seed_cot * 1024), -8192, 8191)),
        round(phi0 / PHI_LSB) % 65536,
        int(np.clip(round(kappa / KAPPA_LSB), -16384, 16383)),
    )
    return Track(seed, hits, truth)


def noise_hits(generator, tag, count):
    hits = []
    for _ in range(count):
        index = int(generator.integers(0, 4))
        layer = LAYERS[index]
        limit = int(layer.half_length / LENGTH_LSB)
        hits.append(kf_model.pack_hit(index, tag, int(generator.integers(0, 65536)),
                                      int(generator.integers(-limit, limit + 1))))
    return hits


def bunch(generator, tag, tracks, noise=0, efficiency=1.0):
    made = []
    while len(made) < tracks:
        track = simulate_track(generator, tag, efficiency=efficiency)
        if track is not None:
            made.append(track)
    hits = [hit for track in made for hit in track.hits] + noise_hits(generator, tag, noise)
    order = generator.permutation(len(hits))
    return made, [hits[index] for index in order]


def bunch_events(generator, tag, tracks, noise=0, efficiency=1.0):
    made, hits = bunch(generator, tag, tracks, noise, efficiency)
    events = [("hit", hit) for hit in hits] + [("seed", track.seed) for track in made]
    return made, events
