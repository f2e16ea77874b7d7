# ============================================================================
# test_interrupt.py
# Interrupt level against STATUS and IRQ_ENABLE
# ============================================================================

import numpy as np
import pytest

from model import Config, Interrupt, Mctf
from model.interrupt import (BAND_LATE, BUS_ERROR, CONFIG_ERROR, EVENT_BITS, FRAME_DONE,
                             FRAME_ERROR, OVERFLOW, OVERRUN)

EVENTS = (FRAME_DONE, OVERRUN, FRAME_ERROR, OVERFLOW, BUS_ERROR, CONFIG_ERROR, BAND_LATE)


def test_reset_values():
    irq = Interrupt()
    assert irq.status == 0 and irq.enable == FRAME_DONE and not irq.pin
    assert not irq.edges(3)


@pytest.mark.parametrize("bit", EVENTS)
def test_each_event_with_its_enable_on_and_off(bit):
    # On: the pin rises at the event's edge and stays until the clear
    irq = Interrupt()
    irq.edge(enable=bit)
    assert not irq.pin
    assert irq.edge(events=bit)
    assert irq.edges(5)
    assert not irq.edge(clear=bit)
    assert irq.status == 0

    # Off: the bit is set and the pin stays low, with every other bit enabled
    irq.edge(enable=EVENT_BITS & ~bit)
    assert not irq.edge(events=bit)
    assert irq.status == bit
    assert not irq.edges(5)

    # Enabling the set bit raises the pin at that edge, disabling lowers it
    assert irq.edge(enable=EVENT_BITS)
    assert irq.status == bit
    assert not irq.edge(enable=0)
    assert irq.status == bit


def test_clear_and_event_of_one_bit_at_one_edge():
    irq = Interrupt()
    irq.edge(enable=FRAME_ERROR)
    assert irq.edge(events=FRAME_ERROR)
    assert irq.edge(events=FRAME_ERROR, clear=FRAME_ERROR)
    assert irq.status == FRAME_ERROR

    # From a clear bit the event still sets it
    irq.edge(clear=FRAME_ERROR)
    assert irq.edge(events=FRAME_ERROR, clear=FRAME_ERROR)


def test_clear_of_one_bit_and_event_of_another_at_one_edge():
    irq = Interrupt()
    irq.edge(enable=BUS_ERROR | FRAME_ERROR)
    irq.edge(events=BUS_ERROR)
    assert irq.edge(events=FRAME_ERROR, clear=BUS_ERROR)
    assert irq.status == FRAME_ERROR

    # Both bits cleared while the other one has a new event
    irq.edge(events=BUS_ERROR)
    assert irq.edge(events=FRAME_ERROR, clear=BUS_ERROR | FRAME_ERROR)
    assert irq.status == FRAME_ERROR


def test_clear_of_one_bit_while_another_is_set():
    irq = Interrupt()
    irq.edge(enable=OVERRUN | FRAME_ERROR)
    irq.edge(events=OVERRUN | FRAME_ERROR)
    assert irq.edge(clear=OVERRUN)
    assert not irq.edge(clear=FRAME_ERROR)

    # A set bit that is disabled does not hold the pin
    irq.edge(events=OVERRUN | CONFIG_ERROR)
    assert not irq.edge(clear=OVERRUN)
    assert irq.status == CONFIG_ERROR


def test_enable_bits_above_six_read_and_act_as_zero():
    irq = Interrupt()
    irq.edge(enable=0xFFFFFF80)
    assert irq.enable == 0
    assert not irq.edge(events=EVENT_BITS)
    irq.edge(enable=0xFFFFFFFF)
    assert irq.enable == EVENT_BITS and irq.pin


def test_resets():
    irq = Interrupt()
    irq.edge(enable=CONFIG_ERROR | BAND_LATE)
    irq.edge(events=BAND_LATE | OVERFLOW)
    irq.reset_register_port()
    assert irq.pin and irq.status == BAND_LATE | OVERFLOW and irq.enable == CONFIG_ERROR | BAND_LATE
    irq.reset_core()
    assert not irq.pin and irq.status == 0 and irq.enable == FRAME_DONE


def test_frame_done_with_its_enable_off_counts_and_leaves_the_pin():
    config = Config(width=256, height=128, base0=0x10, base1=0x11, tip_x=100, tip_y=60,
                    ves_shift=4, dev_thresh=80, ves_gain=0, kbank=0)
    model = Mctf()
    model.commit(config)
    model.set_enable(True)
    words = np.random.default_rng(3).integers(0, 1 << 16, (128, 256))

    # Reset value: the frame-done event raises the pin
    model.frame(words)
    assert model.interrupt.pin and model.interrupt.status == FRAME_DONE
    model.interrupt.edge(clear=FRAME_DONE)

    # Disabled: the bit is set and the count goes on, the pin follows the others
    model.interrupt.edge(enable=OVERRUN)
    model.frame(words)
    assert not model.interrupt.pin and model.interrupt.status == FRAME_DONE
    assert model.frames == 2
    model.interrupt.edge(events=OVERRUN)
    model.interrupt.edge(clear=OVERRUN)
    model.frame(words)
    assert not model.interrupt.pin

    model.reset()
    assert model.interrupt.enable == FRAME_DONE and model.interrupt.status == 0
