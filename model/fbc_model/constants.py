"""Parameters of the design, read from the RTL packages."""

import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PACKAGE = os.path.join(ROOT, "rtl", "fbc_pkg.sv")
PROTOTYPE_PACKAGE = os.path.join(ROOT, "rtl", "fbc_prototype_pkg.sv")

_cache = {}


def _read_int_params(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[match.group(1)] = match.group(2).strip()
    return text, values


def _evaluate(values):
    result = {}
    for name, expression in values.items():
        result[name] = int(eval(expression, {"__builtins__": {}}, dict(result)))
    return result


def package():
    """Integer localparams of fbc_pkg."""
    if "package" not in _cache:
        _, values = _read_int_params(PACKAGE)
        _cache["package"] = _evaluate(values)
    return _cache["package"]


def _prototype_package():
    if "prototype" not in _cache:
        text, values = _read_int_params(PROTOTYPE_PACKAGE)
        coefficients = {}
        for match in re.finditer(r"6'd(\d+)\s*:\s*tap\s*=\s*(-?)16'sd(\d+)\s*;", text):
            value = int(match.group(3))
            coefficients[int(match.group(1))] = -value if match.group(2) else value
        if sorted(coefficients) != list(range(64)):
            raise RuntimeError("prototype_tap in %s must cover indices 0 to 63" % PROTOTYPE_PACKAGE)
        coefficients = [coefficients[index] for index in range(64)]
        _cache["prototype"] = (tuple(coefficients), _evaluate(values))
    return _cache["prototype"]


def prototype():
    return _prototype_package()[0]


def analysis_shift():
    return _prototype_package()[1]["ANALYSIS_SHIFT"]


def synthesis_shift():
    return _prototype_package()[1]["SYNTHESIS_SHIFT"]


def output_shift():
    return _prototype_package()[1]["OUTPUT_SHIFT"]


def taps():
    return package()["TAPS"]
