Hanksite-PSI interface
======================

The block has three valid/ready streams on its south edge, an AXI4-Lite
control port, clock, reset and scan on its north edge. Every stream port is
timed against core_clk, and the control port against ctl_clk.

Top ports
---------

.. table:: ``psi_top`` ports

   =================== ===== ===================== ========= ====== ===========
   port                dir   width                 clock     edge   note
   =================== ===== ===================== ========= ====== ===========
   ``clk``             in    1                     source    north  core clock
   ``rst_n``           in    1                     core_clk  north  core reset
   ``ctl_phase``       out   1                     core_clk  north  high in a core cycle that ends on a ctl_clk edge
   ``ray_valid``       in    1                     core_clk  south
   ``ray_ready``       out   1                     core_clk  south
   ``ray_data``        in    272                   core_clk  south
   ``part_valid``      in    1                     core_clk  south
   ``part_ready``      out   1                     core_clk  south
   ``part_data``       in    448                   core_clk  south
   ``hit_valid``       out   1                     core_clk  south
   ``hit_ready``       in    1                     core_clk  south
   ``hit_data``        out   128                   core_clk  south
   ``s_axi_aresetn``   in    1                     ctl_clk   north  control reset
   ``s_axi_awvalid``   in    1                     ctl_clk   north
   ``s_axi_awready``   out   1                     ctl_clk   north
   ``s_axi_awaddr``    in    8                     ctl_clk   north
   ``s_axi_wvalid``    in    1                     ctl_clk   north
   ``s_axi_wready``    out   1                     ctl_clk   north
   ``s_axi_wdata``     in    32                    ctl_clk   north
   ``s_axi_wstrb``     in    4                     ctl_clk   north
   ``s_axi_bvalid``    out   1                     ctl_clk   north
   ``s_axi_bready``    in    1                     ctl_clk   north
   ``s_axi_bresp``     out   2                     ctl_clk   north
   ``s_axi_arvalid``   in    1                     ctl_clk   north
   ``s_axi_arready``   out   1                     ctl_clk   north
   ``s_axi_araddr``    in    8                     ctl_clk   north
   ``s_axi_rvalid``    out   1                     ctl_clk   north
   ``s_axi_rready``    in    1                     ctl_clk   north
   ``s_axi_rdata``     out   32                    ctl_clk   north
   ``s_axi_rresp``     out   2                     ctl_clk   north
   ``scan_en``         in    1                     core_clk  north  shift enable, also clock-gate test enable
   ``scan_in``         in    ``CHAINS``            core_clk  north  4 x ``LANES`` + 5 chains
   ``scan_out``        out   ``CHAINS``            core_clk  north
   =================== ===== ===================== ========= ====== ===========

AXI4-Lite has no protection signals here (AWPROT and ARPROT are not used, and
the interconnect leaves them unconnected). Scan chain 4 k + j is chain j of
lane k, and chains 4 x ``LANES`` to 4 x ``LANES`` + 4 are the top's own.

Lane ports
----------

Every functional lane port is registered on both sides of the boundary.
``clk``, ``scan_en``, ``scan_in`` and ``scan_out`` are not.

.. table:: ``psi_lane`` ports

   ================== ===== ===== ===========================================
   port               dir   width meaning
   ================== ===== ===== ===========================================
   ``clk``            in    1     core clock
   ``rst_n``          in    1     reset from the top's reset pipeline, active low
   ``load_valid``     in    1     a load for this lane in this cycle
   ``load_kind``      in    1     1 for a ray, 0 for a particle
   ``load_slot``      in    1     ray slot of the load
   ``load_data``      in    448   ray (bits [271:0]) or particle
   ``credit``         out   1     one pulse for each freed particle buffer entry
   ``test_done``      out   1     one pulse for each finished test
   ``rec_request``    out   1     high while a record is ready and not granted
   ``rec_grant``      in    1     one pulse grants one record
   ``rec_valid``      out   1     high for each of the three beats
   ``rec_data``       out   128   beat data, zero when ``rec_valid`` is low
   ``scan_en``        in    1     shift enable
   ``scan_in``        in    4     chain inputs
   ``scan_out``       out   4     chain outputs
   ================== ===== ===== ===========================================

``load_kind``, ``load_slot`` and ``load_data`` are broadcast to every lane,
and only ``load_valid`` is a lane's own. The lane samples all its inputs in
its input registers and acts on the registered copies. A grant seen in the
lane's input register in cycle g gives beats 0, 1 and 2 on the lane's output
registers in cycles g + 1, g + 2 and g + 3. ``rec_request`` falls in cycle
g + 1 unless the other slot's record is also ready. Beat 0 carries the ray
slot in bit 19.

Control registers
-----------------

Registers are 32 bits wide at word addresses. A read of an address that is
not listed returns zero, and a write to it, or to a read-only register, is
ignored. Every response is OKAY. The core-domain registers are read over the
synchronous path from the core domain, so a read returns the value that the
register held in the core cycle ending on the control edge at which
``s_axi_rvalid`` rises.

.. table:: Register map

   ======= ===================== ====== =================================================
   address name                  access content
   ======= ===================== ====== =================================================
   0x00    ``ID``                RO     0x50534901
   0x04    ``CONFIG``            RO     [7:0] ``LANES``, [15:8] contexts (2 x ``LANES``)
   0x08    ``STATUS``            RO     [0] core_reset: the core domain is in reset;
                                        [1] idle: no context is open or closed
   0x0C    ``ERRORS``            RW1C   [0] unmatched, [1] tag_reuse; sticky
   0x10    ``RAY_COUNT``         RO     ray handshakes, dropped rays included
   0x14    ``PARTICLE_COUNT``    RO     particle handshakes, dropped ones included
   0x18    ``TEST_COUNT``        RO     tests finished by the lanes
   0x1C    ``RECORD_COUNT``      RO     records whose third beat was accepted
   0x20    ``DROPPED_PARTICLES`` RO     particles that matched no open context
   0x24    ``DROPPED_RAYS``      RO     rays dropped for a reused tag
   ======= ===================== ====== =================================================

Counters are 32 bits and wrap. A write to ``ERRORS`` clears the flags whose
bits are one in ``s_axi_wdata`` when ``s_axi_wstrb[0]`` is set. A flag set by
an event in the same core cycle as the clear stays set.

Write and read channels are independent. The slave takes the write address
and the write data in either order or together, holds each until both have
arrived, performs the write and raises ``s_axi_bvalid`` in the next control
cycle. ``s_axi_awready`` and ``s_axi_wready`` are low while a write response
waits for ``s_axi_bready``. After a read address handshake ``s_axi_rvalid``
rises in the next control cycle, and ``s_axi_arready`` is low until the read
data has been accepted.
