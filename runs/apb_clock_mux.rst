APB clock mux and check_setup
=============================

The top's APB flip-flops are clocked through the test clock mux, which is
plain logic (an AND2 and an AO21 after synthesis). Case analysis on
``test_mode`` makes the unselected input constant, and the timing paths
follow it, but the timer's clock network does not:

.. code-block:: text

   Warning: There are 71 register/latch pins with multiple clocks.
   func   timing setup                       FAIL

A ``set_sense -stop_propagation`` at the mux output changed nothing. A
``set_disable_timing`` on the gate did. The top constraints now trace the
inputs of the gate that drives net ``apb_clk`` back to the clock ports, and
disable the arc that comes from the clock which the mode does not select
(``clk`` in ``func`` and ``mbist``, ``pclk`` in ``shift``). They stop with an
error if one input of that gate carries both clocks, since disabling it would
then remove the selected clock too.

============================  =========  ========
Mode                          Before     After
============================  =========  ========
func, multiple-clock pins     71         0
shift, multiple-clock pins    71         0
============================  =========  ========

Found during bring-up on a placeholder of the top RTL. The gate names come
from synthesis, so the trace, not a name, selects the arc.
