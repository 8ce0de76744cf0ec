import re
from pathlib import Path

import model.constants as constants

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "pi_pkg.sv"
LOCALPARAM = re.compile(r"^\s*localparam\s+(?:logic\s*\[[^\]]+\]|int)\s+(\w+)\s*=\s*([^;]+);", re.M)


def value_of(text, known):
    text = text.strip().replace("_", "")
    sized = re.fullmatch(r"\d+'([hdb])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized.group(2), {"h": 16, "d": 10, "b": 2}[sized.group(1)])
    if re.fullmatch(r"\d+", text):
        return int(text)
    product = re.fullmatch(r"(\d+)\s*\*\s*(\w+)", text)
    if product:
        return int(product.group(1)) * known[product.group(2)]
    raise AssertionError(f"unparsed localparam value {text!r}")


def test_every_package_constant_is_mirrored():
    known = {}
    found = LOCALPARAM.findall(PACKAGE.read_text())
    assert len(found) > 40, "too few localparams parsed from the package"
    for name, text in found:
        # matrices that the package computes with a function are derived, not mirrored
        if re.fullmatch(r"\s*\w+\(\)\s*", text):
            continue
        known[name] = value_of(text, known)
        assert hasattr(constants, name), f"{name} missing from model.constants"
        assert getattr(constants, name) == known[name], name
    model_only = {"MIN_MATCH", "MAX_LENGTH"}
    extra = {name for name in dir(constants) if name.isupper()} - set(known) - model_only
    assert not extra, f"constants of the model that the package no longer has: {sorted(extra)}"
