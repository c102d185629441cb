Testbench run core_reset: outcome of a ring access cut by a core reset
======================================================================

The ``core_reset`` run writes ``MODE`` over the ring and then resets the core while the
crossing is still open, once with a 6-cycle and once with a 20-cycle reset from the same
start. The first run of the testbench against the integrated RTL failed::

    MODE write header in cycle 26943, core reset 30 cycles later for 20 cycles: outcome 1
    ERROR at 27033.4 ns: reset 30 cycles after the header: outcome 1 after a 20-cycle reset, 3 after a 6-cycle one

Cause
-----

The core had already performed the write when the reset came in both trials. After a
short reset the ring side was still holding its request, so the core side saw it in the
first cycle after reset and answered ``abandoned``. After a long reset the ring side had
already seen the acknowledge and the ``done`` outcome. The answer therefore followed the
length of the reset, and after a short reset it said ``abandoned`` for an access that had
taken effect. The interface note had also promised ``abandoned`` for every crossing open
at a reset, which no design can keep once the core has performed the access.

Fix
---

- The core side of the crossing keeps a flag, without reset, that the request now up has
  run. In the first cycle after a reset it answers with the kept outcome if the flag is
  set, and ``abandoned`` only if the access never ran. The flag clears when the request
  falls. A first version cleared it only when the next access started, so a request
  raised during a long reset reported the previous access's outcome. The run caught that
  too, and the flag now clears at the end of each handshake.
- The interface note now says that such an access ends with its own outcome if it ran
  before the reset and ``abandoned`` if not, and that it never runs after the reset.
- The run gained four trials that raise the request while the core is held in reset for
  60 cycles. These must end ``abandoned`` (or ``error`` at the header) with ``MODE`` at
  ``IDLE``.

==========================================  =================  =================
Trial                                       Before             After
==========================================  =================  =================
reset 30 to 48 cycles after the header      1 or 3 by length   1 (done), IDLE
request raised during a 60-cycle reset      not tried          3 (abandoned)
run ``core_reset``                          BENCH FAIL         BENCH PASS
==========================================  =================  =================

Not checked: a ``CLEAR`` cut short by a reset, which leaves the filter partly cleared as
the interface note states, has no run of its own.
