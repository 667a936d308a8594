Channel count
=============

``NUM_CHANNELS`` may be set from 8 to 12 and is chosen to come nearest the
planned 31,000 cells. The RTL was synthesized at 8, 10 and 12 channels with
the final synthesis settings (clock gating on), three runs side by side at
four threads each, from one copy of the RTL in which only the package was
changed. The RTL was the state of the tree after the scorer and history input
register changes. Logic cells leave out buffers and ties and count the clock
gates. Cell area is that of the standard cells, and the ten SRAMs add
889,114 um2.

.. list-table::
   :header-rows: 1

   * - ``NUM_CHANNELS``
     - Logic cells
     - Clock gates
     - Registers
     - Cell area (um2)
     - Area with SRAMs (um2)
   * - 8
     - 55,035
     - 1,836
     - 12,991
     - 1,111,837
     - 2,000,951
   * - 10
     - 65,162
     - 2,183
     - 15,253
     - 1,308,428
     - 2,197,542
   * - 12
     - 78,135
     - 2,533
     - 17,451
     - 1,523,266
     - 2,412,380

Each channel adds about 5,200 logic cells and 1,100 registers, against the
plan's estimate of 2,200 cells. No setting reaches 31,000 cells; 8 channels
comes nearest, at 55,035. The worst slack by synthesis's own estimate was
-1.21, -1.41 and -1.49 ns (ideal clocks, wires by fan-out), on loop engine and
channel NCO paths, and layout closes these at 10 channels (see the layout
runs).

The count was not repeated on later RTL. The package sets 8 channels
(``NUM_CHANNELS`` = 8 in ``rtl/pordenone_pkg.sv``, from commit a53c6db on), the
count that comes nearest the estimate; every layout and sign-off run since
then is at 8 channels. An earlier version of this record said that the
package was left at 10, which was wrong.
