# ============================================================================
# interrupt.py
# STATUS event bits, IRQ_ENABLE and the interrupt pin
# ============================================================================

# ----------------------------------------------------------------------------
# STATUS event bits
# ----------------------------------------------------------------------------

FRAME_DONE    = 1 << 0
OVERRUN       = 1 << 1
FRAME_ERROR   = 1 << 2
OVERFLOW      = 1 << 3
BUS_ERROR     = 1 << 4
CONFIG_ERROR  = 1 << 5
BAND_LATE     = 1 << 6

EVENT_BITS    = 0x7F
ENABLE_RESET  = FRAME_DONE


class Interrupt:
    """The clk_core registers behind irq_frame_done, one clock edge at a time.

    STATUS holds the sticky event bits only; its busy bits are outside this
    model. The pin is the register that each edge loads from the STATUS and
    IRQ_ENABLE values of that same edge.
    """

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.status = 0
        self.enable = ENABLE_RESET
        self.pin = False

    def reset_register_port(self):
        """rst_reg_n holds none of these registers."""

    def edge(self, events=0, clear=0, enable=None):
        """One edge with new events, a W1C mask and an IRQ_ENABLE write (None: none).

        An event wins over a clear of its own bit at the same edge.
        """
        self.status = ((self.status & ~clear) | events) & EVENT_BITS
        if enable is not None:
            self.enable = enable & EVENT_BITS
        self.pin = bool(self.status & self.enable)
        return self.pin

    def edges(self, count):
        for _ in range(count):
            self.edge()
        return self.pin
