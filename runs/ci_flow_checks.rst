Flow checks on bad inputs
=========================

The lane stages stop with a non-zero exit on four faults: an unconstrained
endpoint (``check_endpoints``), a constraint that matches nothing
(``read_constraints``), an illegal macro (``check_macros``) and an unconnected
supply (``check_supplies``). Each was run once on a damaged input, in a
session that loaded the lane's own checkpoint and called the same procedure
from ``flow/common.tcl``. The damaged inputs were scratch files outside the
repository.

=============================== ========================================================= =====================================================================
check                           bad input                                                 result (exit 1)
=============================== ========================================================= =====================================================================
constraint matches nothing      lane SDC with ``missing_port`` added to the exchange       ``FAIL: ... matches nothing in 1 places: [WARNING STA-0366] port
                                inputs, on the ``pdn`` checkpoint                          'missing_port' not found.``
unconstrained endpoint          lane SDC without ``sum_*`` in the exchange outputs, on     ``Warning: There are 27 unconstrained endpoints.``
                                the ``place`` checkpoint                                   ``FAIL: check_setup found unclocked or unconstrained points``
illegal macro                   bank 1 moved to x = 400 um over bank 0, on the             ``FAIL: illegal macro: g_engine\[0\]...u_sram overlaps
                                ``floorplan`` checkpoint                                   g_engine\[1\]...u_sram``
unconnected supply              one cell's VDD pin disconnected, on the ``place``          ``FAIL: 1 supply pins unconnected, first _46607_/VDD``
                                checkpoint
unconnected supply (grid)       power grid without the SRAM grid, on a trial netlist      ``[ERROR PSM-0069] Check connectivity failed on VDD.``
                                with two banks                                            ``FAIL: check_power_grid on VDD: PSM-0069``
=============================== ========================================================= =====================================================================

The supply check also caught a real fault while the place stage was written:
``repair_design`` had added buffers after the last ``global_connect``, and the
stage stopped with ``FAIL: 258 supply pins unconnected``. ``global_connect``
now runs after legalization.

Each check was run clean on the real lane in ``mud_lane_place_2``.
