Placement at eight clients
==========================

Run place-8a (commit ab3a228) placed 119,384 synthesized cells on a core of
234.468 x 195.480 um at 62% utilization. ``core_clk`` missed by 46.1 ps
(TNS -671.5 ps over 73 endpoints), outside the 37 ps allowed at this stage.
The worst paths::

   u_writer.stage_client[5]            -> u_writer.fill[0][11]        -46.06
   u_read_path.u_refill.request_low[1] -> g_bank[5].u_bank.rd_flag    -38.80
   core_rst_n (input port)             -> mac_ready (output port)     -14.22
   u_read_path.u_walk.group_wanted[15] -> u_placement.distance[23]    -23.50

The writer decoded its stage-2 client in the same cycle as the fill update of
every client. Each bank read its 256 flag flops through a 256:1 mux driven by
a row that leaves the refill about 450 ps into the cycle. The reset
synchronizer's test bypass had been merged by synthesis into the logic behind
it, so case analysis on ``test_mode`` no longer cut the reset port's path.

The fixes (commit 26717c4): the writer registers a one-hot client decode a
stage early, each bank reads its flag from the registered row in the cycle of
the macro's read data, and the bypass is an instantiated AO22 cell with
instantiated inverters, kept through synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Area (um2)
   * - place-8a
     - -46.1
     - -671.5
     - 73
     - 28,410
   * - place-8b
     - +7.8
     - 0
     - 0
     - 28,320

In both runs every lane pin misses by 82 to 100 ps against its forwarded
clock. Before the clock tree the forwarded clock is ideal at its port, while
the data path carries its launch register, the XOR cell and an inverter
(119 ps on ``lane0_data[91]``), so the check reads 40 - 5 - 119 = -84 ps. The
forwarded clock goes through the same register and XOR structure and gets
that delay once clocks are propagated. The pin check is judged after the
clock tree, which has not been built. Hold was not analysed in these runs.

The data path also holds an inverter between the launch flop's QN output and
the XOR cell (13 ps at the slow corner), which comes from keeping register
polarity with flops that only have QN. Whether the toggle registers of the
forwarded clock carry the same inverter was not checked; a difference counts
against the 10 ps clock-to-output budget of the pin window.

Run place-8c (commit 04d6172) placed the RTL with the read path's queue end
flags: 117,860 synthesized cells, 129,397 standard cells placed plus 6,969
taps and end caps, core 234.360 x 195.210 um. ``core_clk`` misses by 7.2 ps
on two endpoints (TNS -11.4 ps), within the 37 ps allowed at placement.
The two failing paths are ``u_encoder.word_client`` to
``u_writer.bank_wr_row`` (-7.2 ps) and ``u_placement.distance`` to the new
``u_placement.known_end`` (-4.2 ps); both are left for repair after the
clock tree.
