import numpy as np

from . import kf_model
from .kf_ops import COVARIANCE, COVARIANCE_FRACTION, STATE

def scale():
    return np.array([2.0 ** COVARIANCE_FRACTION[name] for name in STATE])


def covariance_matrix(words, prefix="C_"):
    matrix = np.zeros((4, 4))
    for pair in COVARIANCE:
        i, j = STATE.index(pair[0]), STATE.index(pair[1])
        matrix[i, j] = matrix[j, i] = words[prefix + pair]
    return matrix / np.outer(scale(), scale())


def wrap_phi(value):
    return (value + 32768.0) % 65536.0 - 32768.0


class FloatFilter:
    def __init__(self, block):
        self.block = block
        self.limits = block.limits()
        self.det_floor = block.det_floor()

    def geometry(self, layer, eta):
        word0 = self.block.geometry[kf_model.geometry_address(layer, eta, 0)]
        return kf_model.signed(word0 >> 16), (word0 >> 8) & 0xFF, word0 & 0xFF

    def track(self, seed, candidates):
        limits = self.limits
        state = np.array([float(kf_model.signed(seed["azimuth"])), float(seed["z0"]),
                          float(seed["curvature"]), float(seed["cot"] << 2)])
        init = {"C_" + pair: kf_model.signed(self.block.registers[kf_model.INIT_COV + 4 * index])
                for index, pair in enumerate(COVARIANCE)}
        covariance = covariance_matrix(init)
        radius = 0
        records = []
        factor = scale()
        for layer in (3, 2, 1, 0):
            constants = self.block.constants(layer)
            layer_radius, term_k, term_t = self.geometry(layer, seed["eta"])
            step = layer_radius - radius
            radius = layer_radius
            transport = np.eye(4)
            transport[0, 2] = step / 65536.0
            transport[1, 3] = step / 4096.0
            state = transport @ state
            state[0] = wrap_phi(state[0])
            covariance = transport @ covariance @ transport.T
            covariance[2, 2] += term_k / factor[2] ** 2
            covariance[3, 3] += term_t / factor[3] ** 2
            measurement = np.diag([constants["MEAS_P"] / factor[0] ** 2, constants["MEAS_Z"] / factor[1] ** 2])
            innovation = covariance[:2, :2] + measurement
            det = np.linalg.det(innovation) * (factor[0] * factor[1]) ** 2
            record = {"layer": layer, "predicted_state": state.copy(), "predicted_covariance": covariance.copy(),
                      "innovation": innovation.copy(), "det_fail": det <= self.det_floor, "found": False}
            if record["det_fail"]:
                record.update(state=state.copy(), covariance=covariance.copy())
                records.append(record)
                continue
            half_p = limits["N_SIGMA_P"] / 16 * np.sqrt(innovation[0, 0])
            half_z = limits["N_SIGMA_Z"] / 16 * np.sqrt(innovation[1, 1])
            half_p = min(max(half_p, limits["H_MIN_P"]), limits["H_MAX_P"])
            half_z = min(max(half_z, limits["H_MIN_Z"]), limits["H_MAX_Z"])
            inverse = np.linalg.inv(innovation)
            best = None
            for slots in (candidates.get(layer) or []):
                for payload in slots:
                    residual = np.array([wrap_phi((payload >> 16) - state[0]), kf_model.signed(payload) - state[1]])
                    if abs(residual[0]) > half_p or abs(residual[1]) > half_z:
                        continue
                    chi = residual @ inverse @ residual
                    if best is None or chi < best[0]:
                        best = (chi, residual, payload)
            if best is not None:
                gain = covariance[:, :2] @ inverse
                state = state + gain @ best[1]
                state[0] = wrap_phi(state[0])
                covariance = covariance - gain @ covariance[:2, :]
                record.update(found=True, hit=best[2], gain=gain)
            record.update(state=state.copy(), covariance=covariance.copy())
            records.append(record)
        return records
