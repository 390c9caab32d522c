Runs
====

1 Table of runs
---------------

Every run that decided something has a record in this folder. The table
gives its figures at the last stage it reached. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the ``func`` mode with 5% OCV and 35 ps setup
uncertainty, with ideal clocks before the clock tree. Hold is read with the
same ideal clocks and before any hold repair. Area is the design area of
``report_design_area`` (macros and taps included). A dash marks a figure that
the stage does not give.

=================================  ===========  =========  ========  ========  =========  =====  ===  ==========
Record                             Level        Stage      WNS (ps)  TNS (ps)  Hold (ps)  Ovfl   DRC  Area (um2)
=================================  ===========  =========  ========  ========  =========  =====  ===  ==========
``core_margin``                    placeholder  grid       --        --        --         --     --   --
``apb_clock_mux``                  placeholder  place      --        --        --         --     --   --
``reset_in_shift``                 placeholder  place      --        --        --         --     --   --
``mirrored_pins``                  placeholder  floorplan  --        --        --         --     --   --
``cmc_slice_first_placement``      cmc_slice    place      -58.4     -570      -9.3       0.098  --   15,634
``fairway_cmc_first_placement``    fairway_cmc  place      -57.1     -5,998    -3.3       0.099  --   132,564
``cmc_slice_ci_run``               cmc_slice    place      -67.3     -614      -9.3       0.100  --   15,823
``fairway_cmc_first_placement``    fairway_cmc  place      -60.1     -8,685    -3.1       0.100  --   133,323
``slice_port_drivers``             cmc_slice    place      -31.5     -151      -10.6      0.099  --   15,980
``slice_port_drivers``             fairway_cmc  place      -21.4     -360      -8.4       0.099  --   135,396
``backend_placeholder``            placeholder  final      45.7      0         2.7        0      0    7,737
``cmc_slice_macro_clock``          cmc_slice    cts        1.0       0         10.0       --     --   16,251
``cmc_slice_global_route``         cmc_slice    grt        -12.1     -158      8.3        0      --   --
``fairway_cmc_clock_balance``      placeholder  cts        158.4     0         5.0        --     --   80,405
``fairway_cmc_placeholder_route``  placeholder  grt        169.8     0         7.6        13     --   --
``cmc_slice_depth24_placement``    cmc_slice    place      -117.7    -22,239   -10.6      --     --   14,084
``cmc_slice_first_route``          cmc_slice    routed     -48.6     -5,644    -3.6       0      0    --
``review_fixes_placement``         cmc_slice    place      -55.5     -507      -10.6      --     --   14,046
``review_fixes_placement``         fairway_cmc  place      -14.3     -260      +30.0      --     --   119,365
``frozen_rtl_signoff``             cmc_slice    final      -69.6     -2,244    +9.9       --     0    --
``frozen_rtl_signoff``             fairway_cmc  final      -40.7     -598      -5.7       --     0    --
``frozen_rtl_signoff``             cmc_slice    cts        +4.3      0         +10.0      --     --   --
``closure_pass1``                  cmc_slice    grt        -23.8     -180      +7.6       0      --   --
``closure_pass1``                  cmc_slice    final      -43.6     -322      -23.7      --     0    14,613
``closure_pass1``                  fairway_cmc  cts        +20.3     0         +5.1       --     --   --
``closure_pass1``                  fairway_cmc  grt        +1.3      0         +8.3       0      --   --
``closure_pass2``                  cmc_slice    grt        +6.6      0         +12.0      0      --   --
``closure_pass2``                  cmc_slice    final      +7.9      0         -19.7      --     0    14,582
``closure_pass2``                  fairway_cmc  grt        -3.2      -3        +10.0      0      --   --
``closure_pass2``                  fairway_cmc  final      +2.2      0         -10.0      --     0    --
``closure_pass3``                  cmc_slice    final      +7.9      0         +4.3       --     0    14,582
``closure_pass3``                  fairway_cmc  grt        +16.1     0         +7.9       0      --   --
``closure_pass3``                  fairway_cmc  final      -0.4      0         -18.1      --     --   --
``closure_pass4``                  fairway_cmc  final      +4.2      0         +7.0       --     0    --
``closure_pass5``                  cmc_slice    final      +7.9      0         +11.3      --     0    --
``closure_pass5``                  fairway_cmc  grt        +15.4     0         +9.5       0      --   --
``closure_pass5``                  fairway_cmc  final      +5.2      0         +4.4       --     0    --
``release_1_0``                    cmc_slice    final      +7.9      0         +11.3      --     0    --
``release_1_0``                    fairway_cmc  final      +6.1      0         +7.8       --     0    --
``signoff_from_empty``             cmc_slice    final      +7.9      0         +11.3      --     0    --
``signoff_from_empty``             fairway_cmc  final      +6.1      0         +7.8       --     0    --
``signoff_fresh_machine``          cmc_slice    final      +7.9      0         +11.3      --     0    --
``signoff_fresh_machine``          fairway_cmc  final      +6.1      0         +7.8       --     0    --
``bench_figures``                  cmc_slice    bench      --        --        --         --     --   --
``bench_figures``                  fairway_cmc  bench      --        --        --         --     --   --
``response_repairs``               cmc_slice    place      +40.7     0         -10.6      --     --   13,931
``response_repairs``               cmc_slice    cts        +26.9     0         +9.9       --     --   --
``response_repairs``               cmc_slice    grt        -9.8      -13       +12.8      0      --   --
``response_repairs``               cmc_slice    routed     -42.7     -89       +10.4      --     0    --
``response_repairs``               fairway_cmc  place      -76.2     -695      +29.0      --     --   120,168
``response_repairs``               fairway_cmc  cts        +20.5     0         +5.0       --     --   --
``response_repairs``               fairway_cmc  grt        -4.0      -7        +9.1       0      --   --
``repaired_layout``                cmc_slice    place      -39.3     -2,539    -10.6      --     --   14,076
``repaired_layout``                cmc_slice    cts        +31.2     0         +10.0      --     --   --
``repaired_layout``                cmc_slice    grt        +13.1     0         +10.1      0      --   --
``repaired_layout``                cmc_slice    routed     +5.6      0         +5.8       --     0    --
``repaired_layout``                cmc_slice    final      +6.6      0         +9.9       --     0    14,720
``repaired_layout``                fairway_cmc  place      -62.3     -1,031    +29.2      --     --   120,164
``repaired_layout``                fairway_cmc  cts        +20.1     0         +5.2       --     --   --
``repaired_layout``                fairway_cmc  grt        -13.9     -39       +8.1       0      --   --
``repaired_layout``                fairway_cmc  routed     -51.0     -2,320    +6.4       --     0    --
``repaired_signoff``               cmc_slice    place      +21.3     0         -10.6      --     --   14,074
``repaired_signoff``               cmc_slice    cts        +21.1     0         +9.1       --     --   --
``repaired_signoff``               cmc_slice    grt        -4.8      -12       +12.7      0      --   --
``repaired_signoff``               cmc_slice    routed     -32.8     -118      +3.2       --     0    --
``repaired_signoff``               cmc_slice    final      +4.7      0         +11.0      --     0    14,719
``repaired_signoff``               fairway_cmc  place      +13.8     0         +37.0      --     --   120,151
``repaired_signoff``               fairway_cmc  cts        +20.1     0         +5.0       --     --   --
``repaired_signoff``               fairway_cmc  grt        +6.6      0         +8.6       0      --   --
``repaired_signoff``               fairway_cmc  routed     -38.4     -844      +2.8       --     0    --
``rebuilt_signoff``                cmc_slice    place      +21.3     0         -10.6      --     --   14,074
``rebuilt_signoff``                cmc_slice    cts        +21.1     0         +9.1       --     --   --
``rebuilt_signoff``                cmc_slice    grt        -4.8      -12       +12.7      0      --   --
``rebuilt_signoff``                cmc_slice    routed     -32.8     -118      +3.2       --     0    --
``rebuilt_signoff``                cmc_slice    final      +6.1      0         +10.9      --     0    --
``rebuilt_signoff``                fairway_cmc  place      +13.7     0         +36.9      --     --   120,151
``rebuilt_signoff``                fairway_cmc  cts        +20.4     0         +5.0       --     --   --
``rebuilt_signoff``                fairway_cmc  grt        +9.3      0         +8.7       0      --   --
``rebuilt_signoff``                fairway_cmc  routed     -55.0     -903      +5.8       --     0    --
``rebuilt_signoff``                fairway_cmc  final      +1.1      0         +3.2       --     0    --
``top_clock_port``                 cmc_slice    final      +6.1      0         +10.9      --     0    --
``top_clock_port``                 fairway_cmc  cts        +20.4     0         +5.0       --     --   --
``top_clock_port``                 fairway_cmc  grt        -48.2     -731      +9.3       0      --   --
``top_clock_port``                 fairway_cmc  routed     -112.8    -3,488    +3.5       --     0    --
``top_clock_port``                 fairway_cmc  final      +5.5      0         +3.0       --     0    --
=================================  ===========  =========  ========  ========  =========  =====  ===  ==========

Hold after the clock tree is read after hold repair, at the fast corner.
The placeholder rows come from bring-up of the flow on a
port-complete placeholder of the RTL, kept outside the repository, before
the RTL was written. The rows of the slice and top RTL come from the slice
RTL of commit 5086b5d and the top RTL of commit f33f427, except
``cmc_slice_depth24_placement`` and ``cmc_slice_first_route`` (commit
0d43017), ``review_fixes_placement`` and the two final rows of
``frozen_rtl_signoff`` (commit 1d792a3), and the clock-tree row of
``frozen_rtl_signoff``, which is the RTL after the freeze (design review,
findings F1 and F2), and the rows of ``closure_pass1``, which are the RTL
after the freeze with finding F3 (their grt figures are after the repair
at global route, and the slice's final row is of its final views, where
sign-off read -34.0 ps of setup), and those of ``closure_pass2``, which add
the top's registered link selects (commit c8933b3) and are read the same
way, as are the rows of ``closure_pass4`` and the final rows of
``closure_pass5`` (sign-off's figures; DRC there is sign-off's; the
latter from a build in a clean checkout, whose flat timing misses setup
by 29.7 ps), and those of ``release_1_0`` (sign-off's figures of the
release runs, commits 57acc8c and 1529992; flat timing met), and those of
``signoff_from_empty`` (sign-off's figures of one ``make signoff`` from an
empty build folder at commit 610811d, which rebuilt the release's
layouts exactly), and those of ``signoff_fresh_machine`` (the same at
commit 5353855, on a fresh machine with no swap). The rows of ``repaired_layout`` are
both levels at commit 0e5920e with the flow of commit 60c022b; the slice's
final row is sign-off's, and the top's routed row is the first extraction
of its ECO stage. The rows of ``repaired_signoff`` are both levels
at the RTL of commit 17fe033 with the mended PDN stage; the slice's final
row is sign-off's (commit 17aa866), and the top's routed row is the first
extraction of its ECO stage. The rows of ``rebuilt_signoff`` are both
levels at commit 79a46a2 from an empty build folder; the slice's final
and top final rows are sign-off's (the top's run fails on crossings). The rows of
``top_clock_port`` are both levels laid out again in a fresh checkout with
the top's clock port buffer; its final rows are sign-off's (the top's second
run, SIGNOFF PASS). The rows of ``bench_figures`` are bench runs on the RTL
of release 1.0 and reach no layout stage. The final
rows are read like the routed row, with
hold at FF; DRC there is the router's count. The routed row is
read after extraction, at the slow corner for setup and the worse of the
slow and fast corners for hold, with propagated clocks.

2 Pictures
----------

``cmc_slice_place.png`` and ``fairway_cmc_place.png`` show the two levels
after global placement (``make pictures``). ``cmc_slice_final.png`` and
``fairway_cmc_final.png`` show their routing metals, M2 to M9, from the
final GDS (``make layout-pictures``): both levels of release 1.0 (record
``release_1_0``, the slice unchanged from record ``closure_pass5``), from
the build in a clean checkout. Macros and slices are green,
flip-flops orange, other cells blue, taps grey, the notch dark grey and
signal pins red. ``cmc_slice_repaired_final.png`` and
``fairway_cmc_repaired_final.png`` show both levels of record
``top_clock_port`` the same way, from their final GDS (the slice's
picture is byte for byte that of record ``rebuilt_signoff``).

3 Records without a layout figure
---------------------------------

``slice_mutants`` gives the slice-level mutant runs and the planted faults
of the bench, ``top_mutants`` the survivors of the whole design's mutants
run, ``slice_survivors`` the slice's last survivors, ``mutant_proofs`` the
equivalence proofs of the survivors that no port shows (``make
mutant-proofs``), ``gate_level_checks`` the MBIST, scan and four-state checks
on the frozen RTL's final netlists, and ``clock_skew_check`` the clock
skew and timing model checks on the same build. ``release_1_0`` gives
the build, the runs with the release bars and the own checks of release
1.0. ``signoff_from_empty`` gives one whole ``make signoff`` from an
empty build folder: its time, memory and verdicts, and the trace of the
top's final report in ``shift``. ``signoff_fresh_machine`` gives the
same for one whole run on a fresh machine of the project's size with no
swap. ``repaired_layout`` gives both levels laid out at the repaired RTL,
the slice's sign-off run and own checks, and the ECO route step that it
needed. ``repaired_signoff`` gives both levels laid out again with those
mends, the slice's sign-off runs and own checks, the ECO's fault with the
shift constraints read over the functional ones, and the top up to its
fourth ECO round, whose clock-pin step for slice 0 does not converge.
``rebuilt_signoff`` gives both levels rebuilt from an empty build folder
at commit 79a46a2, the slice signed off, the top's ECO ended clean, the
whole design's mutants check with the current bench, and the top's
sign-off failing on a scan output driven from a ``pclk`` register, its
flat timing, budgets and own checks, and the scan stitch's mend.
``top_clock_port`` gives both levels laid out again with the top's clock
port buffer, both sign-off runs and the checks run after them.
``bench_figures`` gives every figure of
the top-level bench with the bound that the documents state for it, and
the bars that the bench checks before and after the metadata hit rate and
the write backlogs were held to the stated figures.
