# Model import path and lane counts
import os
import sys

import pytest

MODEL_DIR = os.environ.get(
    "PSL_MODEL_DIR", os.path.join(os.path.dirname(__file__), "..", "..", "model"))
sys.path.insert(0, os.path.abspath(MODEL_DIR))


# PSL_LANES=8 (or 6) runs one lane count only
def lane_counts():
    text = os.environ.get("PSL_LANES", "6,8")
    return [int(value) for value in text.split(",")]


@pytest.fixture(params=lane_counts(), ids=lambda lanes: "lanes%d" % lanes)
def lanes(request):
    return request.param
