Slice port drivers and the latest placement
===========================================

The slice constraints first gave every input a slew (``set_input_transition
30``) and no driving cell, so that the timing views written from them would
count no driver into their arcs. An early sign-off run of the placed slice
(``signoff run ... --early build/cmc_slice/placed.odb``, with the port
entries of the slice's sign-off configuration and the constraint files of
this repository) rejected that in every mode:

.. code-block:: text

   FAIL  sdc          17 of 29 items passed, 89 s
           fail driver/func: bist_addr[0], bist_addr[1], bist_addr[2] and 612 more:
             no set_driving_cell for both edges, min and max

The slice constraints now drive every input with ``BUFx2_ASAP7_75t_L``, as
the top does, and leave the drivers out when ``::timing_view`` is set. The
abstract stage sets it before it reads them. The same early run on the
latest placement then passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 136 s
   PASS  constrained  26 of 26 items passed, 136 s
   PASS  sdc          29 of 29 items passed, 138 s
   SIGNOFF PARTIAL flowcheck_cmc_slice (not signed off): 5 passed

The early run of the top first failed ``sdc`` only for ports that no entry
of its configuration covers in ``func`` and ``mbist`` (the scan ports, the
clocks, the resets and the test inputs). With an added entry named ``*`` for
those two modes (0 to 0.5 ns, ``BUFx2_ASAP7_75t_L``, 5 fF), the run on the
latest top placement passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 55 s
   PASS  constrained  26 of 26 items passed, 55 s
   PASS  sdc          30 of 30 items passed, 59 s

The top's sign-off configuration needs that entry.

The SRAM table of the placement stage also counted the macros' clock pins,
whose slack at global placement (-12.3 ns) comes from the unbuffered clock
net, not from a data path. The table now leaves the clock pins out.

The table compares the latest placements of both levels with the previous
ones.

==============================  ==============  ==============
Figure                          Previous        Latest
==============================  ==============  ==============
Slice cells after synthesis     75,348          77,205
Slice flip-flops                10,152          10,159
Slice die                       183.6 x 175.5   185.1 x 176.9
Slice worst setup slack         -67.3 ps        -31.5 ps
Slice total negative slack      -614 ps         -151 ps
Slice failing endpoints         13              12
Slice worst SRAM slack in       155 ps          157 ps
Slice worst SRAM slack out      274 ps          316 ps
Top cells after synthesis       27,962          27,232
Top die                         506.5 x 362.3   510.4 x 365.0
Top worst setup slack           -60.1 ps        -21.4 ps
Top total negative slack        -8,685 ps       -360 ps
Top failing endpoints           230             35
==============================  ==============  ==============

The slice's worst paths now end at ``dram_cmd_row`` (-31.5 ps), where the
select ``job_read_index[1]_reg`` drives about 400 pins through a chain of six
buffers (690 ps before the first gate), and at ``u_scheduler.bank``
(-12.0 ps). The top's still start at ``host_rsp_ready`` and end in
``u_response.order`` (33 endpoints, -21.4 ps) and ``rsp_credit`` (2).
