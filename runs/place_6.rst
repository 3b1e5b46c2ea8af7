Placement 6: RTL trial, not taken
=================================

Run: ``make place`` on a branch with two RTL changes on top of 70212bf, 8
threads. The changes answered the two limiting paths of placement 5:

- The keystream's request stage formed the first round's SubWord of the key
  once for all units, from a key register loaded every cycle, so that the
  key's way across the die ended in a select and XORs.
- The output controller registered its word-count decodes (zero, one, more
  than sixteen) beside the count.

The S-box written as a module of its own cost 307 cells against about 200
inline, and the first synthesis came to 102,150 cells; with the S-box as a
function in a package the block was 87,860 cells (86,167 at 70212bf).

Placed setup at ss_100C_1v60 was -1.546 ns (TNS -144.6 ns), against -0.652 ns
for placement 5. The paths of placement 5 were gone, and a new one limited,
from the output queue's fill count through ``frame_take`` into the discard
mark table::

    u_reassembly/mark_port[180]$_DFFE_PP_/D   required 11.52  actual 13.07  -1.55

The clock-tree repair on placement 5 brought its setup to -0.077 ns
(runs/cts_1.rst), so the layout continued from placement 5 and this RTL was not
taken. Hold at the fast corner was +0.108 ns.
