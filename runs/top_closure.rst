Top timing closure at 1.36 GHz
==============================

The routed top of commit 857202a missed setup by 165 ps at SS, flat timing missed hold in both
modes, and the global route overflowed under lanes 0 and 1. Two sets of changes closed the
top's own setup and hold: the flow and constraints of commit da67ba7, then the RTL of commit
bd77c55. Every run here used 4 threads and the lane views of the lane flow of commit e24fef5,
unchanged since.

Causes
------

The worst setup paths ran from the statistics links through grant logic into the write pins of
the statistics queue SRAMs. The SRAMs hung on leaf nets of the register tree and were clocked
68 to 120 ps after the top's registers at SS, so hold repair had put about 14 buffers on each
of these logic paths against the SRAMs' 50 ps hold::

    Startpoint: g_link[1].u_near.out_valid$_DFFE_PP_
    Endpoint: u_srq.u_srq0.u_mem
      719.6  719.6   clock network delay (propagated)
     1607.2          data arrival time     (15 hold buffers on the path)
      752.6 1487.9   clock network delay (propagated)
     -165.0          slack (VIOLATED)

The statistics queue's ready was combinational through about 220 ps of grant logic, and the
output queues selected their port data by read index through a mux.

Flat timing in the shift mode missed hold by 458 ps: the shift constraints time ``scan_en``
against both clocks, and the timer paired the ring clock's reference (about 180 ps) with every
core register (about 776 ps). The flow never repaired hold on the real ``scan_en`` paths,
because the functional constraints hold it at 0. The functional hold miss at FF (-10.6 ps) was
on the four ``tile*_tready`` outputs, a thin port margin that flat timing reads against a
reference pin taken among the lanes' registers too.

Setup repair at the clock tree had removed the port buffer of ``sts_tready``.

Fixes
-----

Flow and constraints (commit da67ba7):

- Hold from the ring clock's reference through ``scan_en`` to core registers is a false path
  in the shift mode, with its reason. The flow reads a second file of constraints that frees
  ``scan_en`` and times it for hold against the core clock's mean arrival.
- Each top SRAM gets a clock buffer of its own, hung on the tree level that brings it closest
  to 10 ps ahead of the top registers' mean (12 to 23 ps early at SS after routing).
- Port buffers are kept through repair.
- A soft placement band of 10.8 um along the lanes' south edges keeps the stage registers and
  their repeaters off the wires from the lane pins.

RTL (commit bd77c55): every SRAM input comes straight from a register, the statistics ready is
a register, the output queues drive their ports from head registers, the statistics links
capture the lane pins straight into registers, and the record muxes are steered by registers.
The commit message lists each change.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 857202a
     - da67ba7 (RTL of 0ccf113)
     - bd77c55
   * - top synthesis cells
     - 41,764
     - 41,756
     - 46,839
   * - placed setup WNS at 709.22 ps
     - +5.6 ps
     - -119.6 ps
     - +31.1 ps
   * - routed setup WNS at 735.29 ps, SS
     - -165.0 ps
     - -51.6 ps
     - +16.4 ps
   * - routed hold WNS at FF
     - +0.7 ps
     - +5.5 ps
     - +10.6 ps
   * - routed cells
     - 93,209
     - 87,626
     - 99,812
   * - flat shift hold, SS / FF
     - -458.3 / -313.9 ps
     - +21.1 / +8.1 ps
     - landing test
   * - flat func hold at FF
     - -10.6 ps
     - +8.1 ps
     - landing test
   * - hold buffers on top SRAM inputs
     - 55
     - 7
     -
   * - global route, edges over the derated capacity
     - 568
     - 34
     - 72
   * - fullest M4 / M6 column west of lane 1 (R14, 70%)
     - 73.3% / 58.0%
     - 69.4% / 58.2%
     - 71.9% / 60.9%

The setup and hold figures are the flow's own reports after extraction (``6_final``). Setup
moved from run to run with placement by up to about 50 ps while the RTL changed, so the flow
changes were judged on hold, clocks, ports and congestion, and the RTL changes on setup.

Open
----

- R14 is not met: the fullest M4 column west of lane 1 is at 71.9%, and global route leaves 72
  gcell edges one track over the derated capacity, all with free tracks. Detailed routing ends
  with no violation.
- The registers on port paths are clocked 110 to 160 ps before the reference pin that the port
  budgets use (seen at global route), which the sign-off clocks check judges.
- Of the 99,812 routed cells about 32,000 are hold buffers, about 10,000 of them on the tile
  input capture registers of the north strip.
- ``scan_en`` setup in the shift mode is not repaired by the flow; it had +208.5 ps of the
  10 ns period in the layout of da67ba7.
