# ============================================================================
# __init__.py
# Bit-exact reference model of both passes
# ============================================================================

from .blend import blend
from .frame_store import (device_record, region_address, region_beats, region_words,
                          tile_vector_words)
from .interrupt import Interrupt
from .mctf_model import Config, FrameResult, Mctf, geometry_legal
from .motion import (decimate, device_match, device_sads, initial_position, late_vectors,
                     tile_match, window_origin)
from .ridge import hessian, isqrt, pixels, ridge

__all__ = [
    "Config", "FrameResult", "Interrupt", "Mctf", "blend", "decimate", "device_match",
    "device_record", "device_sads", "geometry_legal", "hessian", "initial_position", "isqrt",
    "late_vectors", "pixels", "region_address", "region_beats", "region_words", "ridge",
    "tile_match", "tile_vector_words", "window_origin",
]
