from typing import NamedTuple

# CONTEXT WORDS
WORDS = (
    "X_P", "X_Z", "X_K", "X_T",
    "C_PP", "C_PZ", "C_PK", "C_PT", "C_ZZ", "C_ZK", "C_ZT", "C_KK", "C_KT", "C_TT",
    "N_PP", "N_PZ", "N_PK", "N_PT", "N_ZZ", "N_ZK", "N_ZT", "N_KK", "N_KT", "N_TT",
    "K_PP", "K_PZ", "K_ZP", "K_ZZ", "K_KP", "K_KZ", "K_TP", "K_TZ",
    "W00", "W01", "W11", "INVY", "R_P", "R_Z", "S00", "S11", "DR", "R_CUR",
    "G_RAD", "G_QK", "G_QT", "G_ROW", "G_COL",
)
WORD_INDEX = {name: index for index, name in enumerate(WORDS)}
STATE = ("P", "Z", "K", "T")
COVARIANCE = ("PP", "PZ", "PK", "PT", "ZZ", "ZK", "ZT", "KK", "KT", "TT")
GAINS = ("PP", "PZ", "ZP", "ZZ", "KP", "KZ", "TP", "TZ")

# OPERAND SOURCES
A_SOURCES = (
    ("X_P", "X_Z", "X_K", "X_T")
    + tuple("C_" + entry for entry in COVARIANCE)
    + tuple("K_" + entry for entry in GAINS)
    + ("S00", "S11", "R_CUR", "G_QK", "G_QT", "MEAS_P", "MEAS_Z", "G_RAD", "ONE", "ZERO")
)
B_SOURCES = (
    "ONE", "DR", "INVY", "W00", "W01", "W11", "R_P", "R_Z",
    "C_PP", "C_PZ", "C_PK", "C_PT", "C_ZZ", "C_ZK", "C_ZT", "ZERO",
)
C_SOURCES = ("ZERO", "DST", "TWIN", "G_RAD", "C_PP", "C_ZZ")
A_CODE = {name: code for code, name in enumerate(A_SOURCES)}
B_CODE = {name: code for code, name in enumerate(B_SOURCES)}
C_CODE = {name: code for code, name in enumerate(C_SOURCES)}

# NUMBER FORMATS
COVARIANCE_FRACTION = {"P": 2, "Z": 1, "K": -4, "T": 0}
GAIN_FRACTION = {"PP": 14, "PZ": 12, "ZP": 12, "ZZ": 14, "KP": 9, "KZ": 9, "TP": 12, "TZ": 12}
INVERSE_SHIFT = {"W00": 14, "W01": 15, "W11": 16}
INVERSE_PRODUCT_SHIFT = 45
STATE_MOVE_SHIFT = {"P": 16, "Z": 12}


class Operation(NamedTuple):
    phase: str
    dst: str
    a: str
    b: str
    c: str
    shift: int
    exponent: bool = False
    negate: bool = False
    wrap: bool = False
    floor: bool = False


def fraction(pair):
    return COVARIANCE_FRACTION[pair[0]] + COVARIANCE_FRACTION[pair[1]]


def entry(x, y):
    pair = x + y
    return pair if pair in COVARIANCE else y + x


def predict_shift(target, source, moved):
    return STATE_MOVE_SHIFT[moved] + fraction(source) - fraction(target)


INVERSE = {("P", "P"): "W00", ("P", "Z"): "W01", ("Z", "P"): "W01", ("Z", "Z"): "W11"}


def gain_shift(x, j, m):
    return (INVERSE_PRODUCT_SHIFT - INVERSE_SHIFT[INVERSE[j, m]] - GAIN_FRACTION[x + m]
            - COVARIANCE_FRACTION[m] + COVARIANCE_FRACTION[x])


def update_shift(i, m):
    return GAIN_FRACTION[i + m] + COVARIANCE_FRACTION[m] - COVARIANCE_FRACTION[i]


def layer_step():
    ops = []

    def add(*fields, **marks):
        ops.append(Operation(*fields, **marks))

    # RADIUS STEP
    add("radius", "DR", "R_CUR", "ONE", "G_RAD", 0, negate=True)
    add("radius", "R_CUR", "G_RAD", "ONE", "ZERO", 0)

    # PREDICT, FIRST HALF
    add("predict1", "X_P", "X_K", "DR", "DST", STATE_MOVE_SHIFT["P"], wrap=True)
    add("predict1", "X_Z", "X_T", "DR", "DST", STATE_MOVE_SHIFT["Z"])
    add("predict1", "C_PP", "C_PK", "DR", "DST", predict_shift("PP", "PK", "P"))
    add("predict1", "C_ZZ", "C_ZT", "DR", "DST", predict_shift("ZZ", "ZT", "Z"))
    add("predict1", "C_PZ", "C_ZK", "DR", "DST", predict_shift("PZ", "ZK", "P"))
    add("predict1", "C_PK", "C_KK", "DR", "DST", predict_shift("PK", "KK", "P"))
    add("predict1", "C_PT", "C_KT", "DR", "DST", predict_shift("PT", "KT", "P"))
    add("predict1", "C_ZK", "C_KT", "DR", "DST", predict_shift("ZK", "KT", "Z"))
    add("predict1", "C_ZT", "C_TT", "DR", "DST", predict_shift("ZT", "TT", "Z"))

    # PREDICT, SECOND HALF
    add("predict2", "C_PP", "C_PK", "DR", "DST", predict_shift("PP", "PK", "P"))
    add("predict2", "C_ZZ", "C_ZT", "DR", "DST", predict_shift("ZZ", "ZT", "Z"))
    add("predict2", "C_PZ", "C_PT", "DR", "DST", predict_shift("PZ", "PT", "Z"))
    add("predict2", "C_KK", "G_QK", "ONE", "DST", 0)
    add("predict2", "C_TT", "G_QT", "ONE", "DST", 0)

    # INNOVATION
    add("innovation", "S00", "MEAS_P", "ONE", "C_PP", 0)
    add("innovation", "S11", "MEAS_Z", "ONE", "C_ZZ", 0)

    # INVERSE WORDS
    add("inverse", "W00", "S11", "INVY", "ZERO", INVERSE_SHIFT["W00"])
    add("inverse", "W01", "C_PZ", "INVY", "ZERO", INVERSE_SHIFT["W01"], negate=True)
    add("inverse", "W11", "S00", "INVY", "ZERO", INVERSE_SHIFT["W11"])

    # GAIN
    for j, c in (("P", "ZERO"), ("Z", "DST")):
        for x in STATE:
            for m in ("P", "Z"):
                add("gain", "K_" + x + m, "C_" + entry(x, j), INVERSE[j, m], c,
                    gain_shift(x, j, m), exponent=True)

    # COVARIANCE UPDATE
    for m, c in (("P", "TWIN"), ("Z", "DST")):
        for pair in COVARIANCE:
            i, j = pair
            add("covariance", "N_" + pair, "K_" + i + m, "C_" + entry(m, j), c,
                update_shift(i, m), negate=True, floor=(m == "Z" and i == j))

    # STATE UPDATE
    for m in ("P", "Z"):
        for x in STATE:
            add("state", "X_" + x, "K_" + x + m, "R_" + m, "DST", GAIN_FRACTION[x + m], wrap=(x == "P"))

    return ops


def encode(op):
    return {
        "dst": WORD_INDEX[op.dst],
        "a": A_CODE[op.a],
        "b": B_CODE[op.b],
        "c": C_CODE[op.c],
        "shift": op.shift,
    }


def reads(op):
    words = [op.a, op.b]
    if op.c == "DST":
        words.append(op.dst)
    elif op.c == "TWIN":
        words.append("C_" + op.dst[2:])
    elif op.c != "ZERO":
        words.append(op.c)
    return [word for word in words if word in WORD_INDEX]


LAYER_STEP = layer_step()
