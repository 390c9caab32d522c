Resets in the shift mode
========================

In the shift mode the reset synchronizers are bypassed, so ``rst_n`` reaches
the synchronous resets of the flip-flops and the slices' ``rst_n`` pins
directly. The first top constraints bounded ``rst_n`` and ``presetn`` by
``set_max_delay -ignore_clock_latency`` alone, with no input delay, and the
timer left those paths without an arrival:

.. code-block:: text

   Warning: There are 8 unconstrained endpoints.
     apb_pready_reg/D
     host_req_ready_reg/D
     u_slice0/rst_n
     ...

Both resets now get an input delay of 0 at the clock that they serve (``clk``
for ``rst_n``, ``pclk`` for ``presetn`` except in the shift mode, where the
APB flops run on ``clk``), keep their ``set_max_delay`` of one period and have
no hold check. ``check_setup`` is clean in all three modes afterwards.

Found during bring-up on a placeholder of the top RTL.
