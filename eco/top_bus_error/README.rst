Bus errors at the AHB slave
===========================

This change of the top gives the AHB slave the two-cycle ERROR response of AHB-Lite, in metal
and vias alone on release 1.3's base layers. It is release 1.4.

Fault of the base
-----------------

The base slave answers OKAY to every transfer and holds ``ahb_hresp`` at 0. A byte or
halfword write to a configuration register is dropped without trace, a write to ID, STATUS or
a counter is lost, and a read outside the register map returns 0, so a software fault on the
bus stays hidden.

Function
--------

A read of an unused word address, a write to a read-only register and a write that is not a
word get ERROR, and such a write changes nothing, starts no transfer and gets no wait states
(Interface and behaviour, Bus errors). Every other transfer behaves as in release 1.3.

The change is designed for the bus budgets on spare cells that lie 300 um and more apart. The
decision is taken in the address phase into five ``hclk`` spare flops, and the data phase
answers through three or four gates:

====================== =====================================================================
Register               Next state, taken in every cycle
====================== =====================================================================
``write_error``        a write taken that is not a held word write, from the next states of
                       ``phase_valid``, ``phase_write``, ``phase_word`` and ``phase_hold``
``read_valid``         a read taken, from the next states of ``phase_valid`` and
                       ``phase_write``
``address_high``       the word address is above the 32 words of the map
``address_gap``        the word address is one of the gaps among the 32 words
``error_second``       the first cycle of a response is on, so the next is its second
====================== =====================================================================

The next states of the phase registers already hold while ``ahb_hready`` is low, so the first
two flags need no enable. The address flags change in a cycle with ``ahb_hready`` low, but they
are read only in a read's data phase, which has no wait states, and in a response's first
cycle, whose outputs the second cycle no longer reads. The outputs are:

- ``ahb_hresp`` = error, or the second cycle, where error is ``write_error`` or ``read_valid``
  with ``address_high`` or ``address_gap``;
- ``ahb_hreadyout`` = the second cycle, or no error and the release's wait-state logic.

``registers.txt`` lists the five registers, the two ports and the release's nets that the
change reads: ``ready_base`` is what drives ``ahb_hreadyout`` in the release, taken in front of
its port buffer, and the four ``*_next`` nets are the phase registers' D inputs. The RTL marks
them with a keep attribute. ``ahb_hreadyout`` keeps its port buffer. ``ahb_hresp`` was held by a
tie, which the change frees, and is driven through the spare buffer nearest its pin.

Bench
-----

``bench.patch`` adds the run ``+test=bus_error``, which checks each response cycle by cycle
against the specification: each kind of ERROR with the register read back unchanged, an ERROR
followed at once by a transfer and by IDLE, an ERROR beside a configuration transfer with a
waited write, back-to-back ERRORs, ``hresetn`` in the first and in the second cycle of a
response followed at once by another ERROR, and every mapped register still answering OKAY.
It changes only these lines of the locked bench:

- The bus monitor that failed on any ``ahb_hresp`` other than 0 now works out from the
  address phases which cycles must be ERROR, and checks ``ahb_hreadyout`` and ``ahb_hresp`` in
  every cycle of every run, since ERROR is now the specified answer to some transfers.
- The four reads of unused addresses (0x00C, 0x034, 0x06C, 0xFFC) that expected 0 now expect
  the ERROR response, since they are refused.

The narrow and read-only writes that the ``control`` run already makes now get ERROR. Their
lines are unchanged, since the monitor checks the response and their read-backs still hold.

Planted faults
--------------

``signoff/acq_top_bus_error.toml`` plants five faults in the patched copy of the slave, and
each must fail ``bench``: HRESP never raised, HREADYOUT high in the first ERROR cycle, the size
test inverted, ``error_second`` without its reset, and STATUS taken as writable.
