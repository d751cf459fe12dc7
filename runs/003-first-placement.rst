First placement at full size
============================

The first placed run of the RTL (PIPES = 32, 79,916 cells after synthesis,
15,316 scan flops on 16 chains of 957 and 958) met the floorplan checks, but
setup at the slow corner missed by 3.9 ns in the functional modes. Clocks
were ideal, scan flops, OCV derates and 240 ps of uncertainty were in.

Failing paths
-------------

Worst endpoints, grouped by register bus (slack in ns, cells on the path)::

    -3.899  260 ends  27 cells  u_xbar/capture_data -> u_ph_adapter/u_tx_fifo/memory
    -3.490   16 ends  27 cells  u_xbar/capture_data -> u_cfg/corrected_count
    -2.949  260 ends  23 cells  u_xbar/capture_data -> u_h2p/skid
    -2.084    1 end   15 cells  u_mbist/bus_exp -> u_bufmgr/u_links/bist_fail
    -1.407   57 ends   1 cell   u_bank3/u_data_lo/.../A_DOUT -> u_bank3/u_data_lo/dout
    -1.422   16 ends  31 cells  u_h2p/request_read -> u_h2p/read_meta
    -0.999  255 ends  17 cells  u_bufmgr/free_map -> u_bufmgr/free_map

The repair gave up early::

    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.
    [INFO RSZ-9934] A few ends lie far behind all others; they were set apart, so that the others could meet.
    [WARNING RSZ-9601] The capacitance limit, less the margin, is still not met at 640 driver(s), such as u_bank0\/u_data_hi\/g_macro.u_macro/A_DOUT[32].

Diagnosis
---------

- The placer had pulled the read capture flops away from the macros towards
  their readers, so every A_DOUT pin drove a long wire after a 5 to 6.7 ns
  access time.
- The repair stopped at the worst ends and left the rest, many of which were
  within reach.
- The paths from ``u_xbar/capture_data`` run the ECC decode and the way back
  to the adapter's column in one cycle. This is the RTL's structure and is
  reported to the RTL owners.

Fix
---

The capture flops are now placed at their A_DOUT pins before global
placement and held there through it, and the repair closes every end it can
reach. See run 004.
