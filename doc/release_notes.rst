Harzburgite-SFC release notes
=============================

The ``sfc`` block was first released as the layout of the frozen RTL, release
1.0. ``rtl/`` is locked at that content, and the sign-off's lock check fails
if one of its files changes. A later change of function is a patch applied to
a copy of the sources in the release's build folder, which an ECO script then
places on the released layout (release 1.1) or which is laid out anew as a
drop-in (release 2.0). The outline measured at the freeze, 234.144 x
168.480 um, caps the die area, and the die follows 56% utilisation below it
(specification, section RTL freeze).

Releases
--------

Each release is built into its own folder by the make target in the table,
and signed off there by its configuration in ``signoff/``. The configurations
and the project's checks that run beside them are described in the hand-off
guide, section Sign-off.

===========  ===========  ===========  =======================================  ======================================  ======================================
release      commit       release run  layout                                   built by                                configuration
===========  ===========  ===========  =======================================  ======================================  ======================================
3.2          ``a8cb878``  34           ``build/sfc_compact_1200_output_reset``  ``make output-reset-layout``            ``sfc_compact_1200_output_reset.toml``
3.1          ``8232602``  31           ``build/sfc_compact_1200``               ``make compact-grade-layout``           ``sfc_compact_1200.toml``
3.0          ``44ec390``  29           ``build/sfc_compact``                    ``make compact-layout``                 ``sfc_compact.toml``
2.1          ``5aad238``  24           ``build/sfc_mbist_overtemp_release``     ``make otr-layout``                     ``sfc_mbist_overtemp_release.toml``
2.0          ``5d0a3e2``  21           ``build/sfc_mbist``                      ``make mbist-layout``                   ``sfc_mbist.toml``
1.4          ``16d1b2e``  17           ``build/sfc_chain7_head`` (block),       ``make chain7-layout                    ``sfc_chain7_head.toml``,
                                       ``build/sfc_1200_chain7_head`` (grade)   chain7-grade-layout``                   ``sfc_1200_chain7_head.toml``
1.3          ``c0c8c85``  14           ``build/sfc_1200``                       ``make grade-layout``                   ``sfc_1200.toml``
1.2          ``ca61d6f``  13           ``build/sfc_capture``, a copy of 1.1     ``make capture-layout``                 ``sfc_capture.toml``
1.1          ``ca65a78``  10           ``build/sfc_band_write_delay``           ``make eco-layout``                     ``sfc_band_write_delay.toml``
1.0          ``4cdd5d1``  8            ``build/sfc``                            ``make finish``                         ``sfc.toml``
===========  ===========  ===========  =======================================  ======================================  ======================================

Release 3.2
-----------

Release 3.2 of the ``sfc`` block is release 3.1 with three faults mended and
``scan_en`` timed in scan shift. It has release 3.1's sources with the
patches of ``eco/output_reset``, synthesized at 0.833 ns and laid out again in
``build/sfc_compact_1200_output_reset`` (``make output-reset-layout``, layout
run m2) with release 3.1's floorplan, grid and settings, and was signed off by
``signoff/sfc_compact_1200_output_reset.toml`` in sign-off run 33, which
recorded its figures (``runs/output_reset.rst``). BLOCK_INFO reads version
0x03, as in releases 2.1 to 3.1.

Release 3.2 is commit ``a8cb878``, and its release run is sign-off run 34:
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty HOME
and an empty build folder (``runs/so34.rst``). It took 142 min 3 s and ended with
status 0. It rebuilt the layout to the final DEF and GDS below, gave SIGNOFF
PASS under the release bars (31 checks, 19 of 19 recorded figures equal
to run 33's), and every project check, the cases check, the self-test checks
at 1.2 GHz, the equivalence with its RTL, the views and the drop-in check
passed. Releases 1.0 to 3.1 rebuilt equal to their notes in the same run.

Three behaviours change, each to what the specification states:

- ``m_axis_tvalid`` is low from the first cycle of the internal reset, cycle
  n + 2 when ``rst_n`` falls in cycle n. Release 3.1 sent the beat due in
  cycle n + 2.
- ``m_axis_tdata`` keeps the data of the last beat sent through a reset and a
  following self-test run. Release 3.1's output data register loaded results
  that the reset dropped, and a run after such a reset showed one of them.
- The band hand-off assertions, which only simulation evaluates, count band
  rows past their 6-bit wrap. In release 3.1 they fired on legal input once
  the band rows passed 63 (tiles 2 x 1, 1 x 63, 2 x 1), with every result
  right.

In scan shift, ``scan_en`` is no longer held by case analysis. It is bounded
by one core period, 0.833 ns, from the port to every scan enable and clock
gate test enable, as an input with no clock, and met by 209.5 ps at SS. The
shift views and constraints of release 3.2 carry that bound.

Release 3.2 is a drop-in for release 3.1. Its block LEF equals 3.1's byte for
byte, so the outline, the signal pins and their order and the M8 and M9
supply pins are the same. Its netlist, scan chains
(``handoff/chains_3.2.tsv``), timing views and current are its own.
``doc/port_arcs_3.2.rst`` lists the port arcs of the nine Liberty views that
differ from 3.1's by more than 5 ps (277 arcs with 4,247 of 8,718 tables), and
the two arcs that only release 3.2 has, the setup of ``scan_en`` to ``clk`` and
to ``sensor_clk`` in the shift models.

=====================  ==============================================================
item                   runs 33 and 34, the layout of run m2
=====================  ==============================================================
verdict                SIGNOFF PASS under the release bars, 31 checks, with the
                       faults of releases 2.0 and 2.1 and the three faults of release
                       3.1 under the new tests caught, and the record's 19 figures
                       equal
setup                  +30.6 ps at SS, +128.0 at TT, +164.7 at FF; shift +209.5 ps
                       at SS (``scan_en``)
hold                   +13.4 ps at SS, +7.5 at TT, +4.9 at FF
cells                  43,788 synthesized without the full adder, 50,151 in the final
                       netlist, 407 of them spare in 37 groups
floorplan check        64.7% utilisation against 65%, die 34,570 um2 against at most
                       34,700, ``clk`` chains of 1,295 to 1,296 flops
IR drop                2.14% on VDD, 2.18% on VSS
self-test IR drop      at 1.2 GHz, worst rail step 4 at 2.78% on VDD and 2.83% on VSS,
                       worst at the sensor step 7 at 0.25%
power                  197.9 mW at the workload (TT)
bench                  16 items passed at 0.833 ns and 24 at gate level, the 12 runs
                       with the new checks among them
mutants                29 of 30 and 20 of 20
coverage               100% of 1,132 lines and 504 branches
=====================  ==============================================================

=====================  ==========================================================================================================================================
figure                 release 3.2
=====================  ==========================================================================================================================================
final DEF, GDS         ``4f21cd68d851e89271168f4d2889868e561e1372fe0d36430b0f5cf0a3ae9c6a``, ``3eac6eb062e0a01b0db67f40d86cd08956b713110342bc8a497cc953ef839da5``
=====================  ==========================================================================================================================================

``make signoff`` writes the views of release 3.2 to
``build/sfc_compact_1200_output_reset/views/``. They are the 46 views of
release 3.1, written from release 3.2's layout. The manifest of the views of
run 33's layout lists the following, and run 34 rebuilt the same views:

=============================  ===========  ================================================================
view                           bytes        sha256
=============================  ===========  ================================================================
``sfc.gds``                     76,606,058  3eac6eb062e0a01b0db67f40d86cd08956b713110342bc8a497cc953ef839da5
``sfc.v``                        6,180,064  32915889e373ac357e4f92e069163fab25774432b572a66e21d76ccbcd0f9bfd
``sfc_lvs.v``                   12,943,278  b52f4c6ea65f2015ec822737d18b8c1e59732719b7b1e55a837e23d8053c836b
``sfc.lef``                         31,182  ef5000cf19ea887b3eeb94893d1ca2b9a4d0d5177e7988959908c4b73e427ccb
``sfc.spef``                    65,390,977  1eb87a4379bb8d17d8602d3cb2dfb73fcd069b29ff0c32a843e725408c46eaaa
``sfc_func.sdc``                    85,276  e3564abf8493d69f75afee3371e8747fdf67236c6c8c3f6577058858fec15c4e
``sfc_shift.sdc``                   85,406  f0d48cc918853a9b563a0e47486e011888b79553dd20b5bd7088952b9e55d022
``sfc_capture.sdc``                 85,143  27c3f48fe452dec45290731e19a6885717d9087aaf34d24861755ea033b19927
``sfc_func_ss.lib``                458,890  9e3ed1e8aaa11d49e178d01fa8e15d7f7785760af183af7cc92c11fcc31d88a9
``sfc_func_tt.lib``                465,964  8f5135d5f0ccd217b05531a5c4fbec247880becd062ad1f32db9c8de8c958cb9
``sfc_func_ff.lib``                451,270  f212a0066ad22a5b878fd8b5fa5d8c0faf99ea1a999a1e5f24c857117c6aa8b4
``sfc_shift_ss.lib``               461,030  9c84abd84890a6bcafc96ae5d774bd8f5096f5efd36ed81e4a8aeebd6b13b855
``sfc_shift_tt.lib``               468,094  fc64c324cf5a33fc63731426b5711fb637c53d8b717c760a1108c767496f5ea1
``sfc_shift_ff.lib``               453,300  78c5debe919b133a4f4ab87d3c785e241062aee2598ef0a113d5a8be1f2e8be0
``sfc_capture_ss.lib``             457,157  d0995f0fa54e32318d84c2793876a659b65fa026ecbe01ee910f18f464537ac9
``sfc_capture_tt.lib``             464,279  af5f1034c01c0f9892463dbdf1b752bfe8d48bde9cec837a0a302117cfcd77da
``sfc_capture_ff.lib``             449,579  c96cd0fdd214238e41a09d6789d532d867736645c2f1044929a6e7e58568e73c
``thermal_sensor.lef``               6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``            4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``            4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``            4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                   192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                 129,029,479  ee99e78aa25a0302a45cd575a89d5d9e46792d907f3aab155918d560fbbb84de
``sfc_tt.sdf``                 128,954,197  c12c3a59a0d0d2d4b9cc4be9b90f15d4f15edd77c4cd888b2e26a6ec5f84ef53
``sfc_ff.sdf``                 128,845,956  00aa9ce255c689693ea6dbc2a2054cb1d4b4fc39f2ace4eb04946dfdc0d1de42
``fakeregfile_128x64.v``             9,960  07056ba559418c55c0cbe1e963912385d96a445c53e5042f8c247f9ad7a1bac3
``fakeram_256x128.v``                9,120  5f0044fd254c872ae308c6f789d3324e6dd7f08cf7fea22999d6c29b1f6c7799
``sfc_capture_endpoints.tsv``      130,696  8eaec3a79986b1b5fe5310c3aab7020abe85da181a34ec27d4465997a8b757dc
``sfc_rtl.f``                          274  df4cb6b4b83fb3d05cf09373da3a85f5b2d6df872e08b797b8610b9c3f0d9671
``sfc_floorplan.rst``               33,169  1428bc6dc181295c860dcda979d3581b7fe9ffcda62af87b99fd34e5cc78c965
``rtl/sfc_clock_gate.v``               291  37e8e929e2f0beb561a9b091dcb49feadac1baa4aa34e3ae013c33900326f4d9
``rtl/sfc_sync.v``                     446  7279dd03f84ddb42a0007cdec914dbb71d3387e65de1c486c6d895db03fd3212
``rtl/sfc_reset_sync.v``             1,511  5421864b06da52ff51e066c09b9156d3bbd2057ffb19c54a9ec1d199bae5fe45
``rtl/sfc_band_ram.v``                 631  33b6becaba9f44f5ee5f127ac592c33c4421f7cdc8cf6f1e3dde5d617be84d64
``rtl/sfc_delay_ram.v``                471  11e2bcc2e7148cad939adf2e9cf251cdf1a280350411700985d485566f91efbb
``rtl/sfc_unpack.v``                20,154  686eafb0bdaf3b5c6d338e2db21a0615347658baae09d6247ab14f375c78ad9d
``rtl/sfc_band.v``                  18,315  51991c3bc65986e8ffaf44d47f10462942ed6a6806469b59b62eac5884fd76a1
``rtl/sfc_delay.v``                 18,640  db54b99e7b1e397c066e1c81540e5a0eb8f2f6990cef82bcf8becefd2a03eb73
``rtl/sfc_gather.v``                 9,084  879c142e073576c58809cea159905e0276fb78f399859e561907f6b9fcf2bbd1
``rtl/sfc_check.v``                  4,291  6468827163f26ff1e8a1bba3355f677ea80ae4624435c418e2471edd4224c4ba
``rtl/sfc_recip.v``                  9,467  1f44f8b46e1173bbf91e084cf19ffa58637e7c162943b5c4fed3eff3ea3f7380
``rtl/sfc_triangulate.v``           11,685  26d97a4731d59644edcfa37390460ce3cc863bdaba833314bd8909b2929b065e
``rtl/sfc_pack.v``                   3,966  8af8f6b3bd5192838394ec3b8d771b6fdb41da73fa84bd71cfbde68b968f92f8
``rtl/sfc_thermal.v``               10,367  f104c6f14e809c97821f38096f0e39f815c1560fa506a3824f4ebde237a29ca9
``rtl/sfc_mbist.v``                  8,733  82487062ac4e598193ae876045ec9b4eb80d90e318ab81e4a4e53830bd794007
``rtl/sfc.v``                       20,355  264928eaf6be7f5c293806ae27ecffb64acb2e76c51a24751b24f8514cc1d991
=============================  ===========  ================================================================

The Liberty check passes every model with no waiver: the shift models now
agree with the timing run at ``s_axis_tuser[2]``, where release 3.1's
overstated the hold. The delay files read back whole: 48,983 of 48,983 cells
of the netlist view are annotated at SS, TT and FF. The capture endpoint list
holds 1,417 endpoints within 20% of the period at SS: 1,394 for two-pulse
patterns, 11 for memory-sequential patterns only and 12 for no scan pattern.

Known limitations
~~~~~~~~~~~~~~~~~

Known limitations of release 3.2 are those of release 3.1 below, less the
faults that release 3.2 mends and the shift models' hold at
``s_axis_tuser[2]``, and these:

- ``scan_en`` is bounded by one core period, far inside the shift period that
  the specification gives it, because the limits allow no longer
  ``set_max_delay``. Its tree is larger for it (484 buffers and inverters
  against 216).

Release 3.1
-----------

Release 3.1 of the ``sfc`` block is the 1.2 GHz grade of the cost-down
derivative, ``sfc_compact_1200``: release 3.0's function, ports and registers
with ``clk`` at 0.833 ns at SS, 0.63 V, 100 C, in release 3.0's outline with
its signal and supply pins. It was synthesized and laid out again in
``build/sfc_compact_1200`` (``make compact-grade-layout``, layout run k2) and
signed off by ``signoff/sfc_compact_1200.toml`` in sign-off run 30, which
recorded its figures (``runs/compact_grade.rst``). BLOCK_INFO reads version
0x03, as in releases 2.1 and 3.0.

Release 3.1 is commit ``8232602``, and its release run is sign-off run 31:
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty HOME
and an empty build folder (``runs/so31.rst``). It took 75 min 41 s and ended
with status 0. It rebuilt the layout to the final DEF and GDS below, gave
SIGNOFF PASS under the release bars (31 checks, 19 of 19 recorded figures
equal to run 30's), and every project check, the cases check, the self-test
checks at 1.2 GHz, the equivalence with the 2.1 RTL, the views and the drop-in
check passed. Releases 1.0 to 3.0 rebuilt equal to their notes in the same
run.

Release 3.1 is a drop-in for release 3.0. Its block LEF equals 3.0's byte for
byte, so the outline, the signal pins and their order and the M8 and M9
supply pins are the same. Its netlist, scan chains (``handoff/chains_3.1.tsv``),
timing views and current are its own. ``doc/port_arcs_3.1.rst`` lists the port
arcs of the nine Liberty views that differ from 3.0's by more than 5 ps: 290
arcs with 4,278 of 8,718 tables, most of them since every figure that counts
from the clock period moved (integration notes, section Release 3.1 at
1.2 GHz).

=====================  ==============================================================
item                   runs 30 and 31, the layout of run k2
=====================  ==============================================================
verdict                SIGNOFF PASS under the release bars, 31 checks, with the
                       faults of releases 2.0 and 2.1 caught and the record's 19
                       figures equal
setup                  +18.6 ps at SS, +117.2 at TT, +151.6 at FF; shift +673.2 ps at
                       SS
hold                   +8.6 ps at SS, +7.7 at TT, +5.0 at FF
cells                  43,584 synthesized without the full adder, 49,643 in the final
                       netlist, 407 of them spare in 37 groups
floorplan check        64.6% utilisation against 65%, die 34,570 um2 against at most
                       34,700, ``clk`` chains of 1,295 to 1,296 flops
IR drop                2.11% on VDD, 2.15% on VSS
self-test IR drop      at 1.2 GHz, worst rail step 4 at 2.76% on VDD and 2.81% on VSS,
                       worst at the sensor step 7 at 0.24%
power                  197.2 mW at the workload (TT)
bench                  16 items passed at 0.833 ns and 24 at gate level,
                       ``overtemp_release`` and ``selftest`` among them
mutants                29 of 30 and 20 of 20
coverage               100% of lines and branches
=====================  ==============================================================

=====================  ==========================================================================================================================================
figure                 release 3.1
=====================  ==========================================================================================================================================
final DEF, GDS         ``f4f23cbfc82a4d426dfac1b673d19b159a01a3124202ff993683152988d42dd1``, ``bda00f480a3fc776371a1b1f2235b9b734b91ee2c4d52dd7e5e852d4edf18eb3``
=====================  ==========================================================================================================================================

``make signoff`` writes the views of release 3.1 to
``build/sfc_compact_1200/views/``. They are the 46 views of release 3.0,
written from the grade's layout. The manifest of the views of run 30's layout
lists the following, and run 31 rebuilt the same views:

=============================  ===========  ================================================================
view                           bytes        sha256
=============================  ===========  ================================================================
``sfc.gds``                     75,203,534  bda00f480a3fc776371a1b1f2235b9b734b91ee2c4d52dd7e5e852d4edf18eb3
``sfc.v``                        6,125,680  dcb6cba56dea6b8b033aa2e199e090c6d92f90a33df18ab50be15a792b997aa3
``sfc_lvs.v``                   12,805,206  e08683ddee5718a480fb283ed9450edda44434921e5c10fe4bac24ab971bbce9
``sfc.lef``                         31,182  ef5000cf19ea887b3eeb94893d1ca2b9a4d0d5177e7988959908c4b73e427ccb
``sfc.spef``                    63,567,134  9596bda82cefd95f8e6daeb903c89898dde859052951f034f0cf8de580484abf
``sfc_func.sdc``                    90,466  cebb2448f5993aac9bdde08727757acc114ad4e36ee8d1ad68fad4240f25da9e
``sfc_shift.sdc``                   90,506  35a3b957bcc1fc6a8fc4bd96cd6055d71912fdc899f44ab3a68d29ecfc8d6380
``sfc_capture.sdc``                 90,333  0dc2b62b26ea3b186cf9b9588c0e65f9a903f3f2158abb22aedfffd8f5a09bd8
``sfc_func_ss.lib``                459,298  2bbd4b2b9582b0f8f1a99a831e06f6fdc7027ea308d81299e7f7060c88eb07cd
``sfc_func_tt.lib``                469,921  d3129767f3c8d81b14570103364410ef662b519ed3e2cc512713cec5e1fb8597
``sfc_func_ff.lib``                457,611  293d8d44b6431eb9a106b66885bc7832e2d94439447a9cd882723b77d58ddcce
``sfc_shift_ss.lib``               457,524  056bc861f43246eba74730bdc92e1e222f210be69aea4dd764423ecb044ea596
``sfc_shift_tt.lib``               468,228  db63e3f77a040ff3ee631471a0a577f6a2afffa23079b033c4aaba10693ad720
``sfc_shift_ff.lib``               455,949  cfae8bedaa98e0cea714d0d9cabff7f239cc35069b150309355f7cff044453f5
``sfc_capture_ss.lib``             457,532  d1f88c50fe7b52054957b6b552f9f2fc6af65b0dc899633157a900477cb73a94
``sfc_capture_tt.lib``             468,225  85b56a6631ba515e9d185bf90773222ecc3c4ec28e70b1f5365d00c8dfa45e5f
``sfc_capture_ff.lib``             455,932  e841db9ff550455a0d6e32b40872a625258339f2728eaef4d92c490d45490235
``thermal_sensor.lef``               6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``            4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``            4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``            4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                   192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                 126,517,258  d7e6574129fef6bc288a22dc6c1e773b401b738b619106e61d50bb2279f9f073
``sfc_tt.sdf``                 126,446,535  fdf164e3fbc70af2cdb174a9dcc655928f45a588819bf13354a26f4cfa96c933
``sfc_ff.sdf``                 126,340,470  a411336eda1300cb75e6a4a20cf9ef9d37b4745a3aa916bf613f047d53240a05
``fakeregfile_128x64.v``             9,960  07056ba559418c55c0cbe1e963912385d96a445c53e5042f8c247f9ad7a1bac3
``fakeram_256x128.v``                9,120  5f0044fd254c872ae308c6f789d3324e6dd7f08cf7fea22999d6c29b1f6c7799
``sfc_capture_endpoints.tsv``      133,718  9c70c47a1a853ca68f337c982e82b2f7fd9d73f76bd1f695cb204cbf18e1a478
``sfc_rtl.f``                          274  df4cb6b4b83fb3d05cf09373da3a85f5b2d6df872e08b797b8610b9c3f0d9671
``sfc_floorplan.rst``               33,169  547a0f22afddb3727c8b79d721ecc044a77ec1d69d0c8589147c01bb67f8990a
``rtl/sfc_clock_gate.v``               291  37e8e929e2f0beb561a9b091dcb49feadac1baa4aa34e3ae013c33900326f4d9
``rtl/sfc_sync.v``                     446  7279dd03f84ddb42a0007cdec914dbb71d3387e65de1c486c6d895db03fd3212
``rtl/sfc_reset_sync.v``             1,209  b707a6ee354bdfa5bec296e2e8ab93c976763fc263cc0dff0521692fd33436a5
``rtl/sfc_band_ram.v``                 631  33b6becaba9f44f5ee5f127ac592c33c4421f7cdc8cf6f1e3dde5d617be84d64
``rtl/sfc_delay_ram.v``                471  11e2bcc2e7148cad939adf2e9cf251cdf1a280350411700985d485566f91efbb
``rtl/sfc_unpack.v``                20,154  686eafb0bdaf3b5c6d338e2db21a0615347658baae09d6247ab14f375c78ad9d
``rtl/sfc_band.v``                  17,522  3c586694b8fd1702b8258590e548a054934e322fa1e65bc5c6328e63b4f7738b
``rtl/sfc_delay.v``                 18,640  db54b99e7b1e397c066e1c81540e5a0eb8f2f6990cef82bcf8becefd2a03eb73
``rtl/sfc_gather.v``                 9,084  879c142e073576c58809cea159905e0276fb78f399859e561907f6b9fcf2bbd1
``rtl/sfc_check.v``                  4,291  6468827163f26ff1e8a1bba3355f677ea80ae4624435c418e2471edd4224c4ba
``rtl/sfc_recip.v``                  9,467  1f44f8b46e1173bbf91e084cf19ffa58637e7c162943b5c4fed3eff3ea3f7380
``rtl/sfc_triangulate.v``           11,685  26d97a4731d59644edcfa37390460ce3cc863bdaba833314bd8909b2929b065e
``rtl/sfc_pack.v``                   3,672  7267b2b6d4a69a6545b909f2dc36a0e7c06e898e0de142524d5fe755ca65e3de
``rtl/sfc_thermal.v``               10,367  f104c6f14e809c97821f38096f0e39f815c1560fa506a3824f4ebde237a29ca9
``rtl/sfc_mbist.v``                  8,733  82487062ac4e598193ae876045ec9b4eb80d90e318ab81e4a4e53830bd794007
``rtl/sfc.v``                       20,122  98cec89ee55de1863f66c8ea4cebbe2df672d3f2e8d73a527704f5f35b2fa96b
=============================  ===========  ================================================================

The delay files read back whole: 48,475 of 48,475 cells of the netlist view
are annotated at SS, TT and FF. The capture endpoint list holds 1,434
endpoints within 20% of the period at SS: 1,416 for two-pulse patterns, 6
for memory-sequential patterns only and 12 for no scan pattern.

Known limitations
~~~~~~~~~~~~~~~~~

Known limitations of release 3.1 are those of release 3.0 below, and these:

- The shift models overstate the hold of ``s_axis_tuser[2]`` on the rise of
  its input: 144.00 ps at SS against 135.54 ps in the timing of the netlist
  view, 114.15 against 107.94 ps at TT and 97.44 against 92.43 ps at FF. The
  model writer gives these figures only with ``scan_en`` held at 1, though no
  path of the timing run changes with it, and the cause inside the writer
  was not found. The models are pessimistic there, and in scan shift the
  flops take ``SI``, not ``D``. The Liberty check waives exactly these three
  figures (``handoff/liberty_waivers_3.1.tsv``) and fails on any other.
- The grid has two more M7 pairs over macro 3 of bank 3, inside the block, so
  that self-test step 4 stays within 3% at 1.2 GHz. The supply pins are
  release 3.0's.
- The capture test runs without delays, with its pulses 0.833 ns apart. The
  at-speed timing of capture is the sign-off's.
- ``m_axis_tvalid`` is high in the first cycle of the internal reset when a
  result is due then, and the output data register loads results that a reset
  drops, so a self-test run after such a reset shows one on ``m_axis_tdata``.
  The band hand-off assertions fire on legal input once the band rows pass 63.
  ``scan_en`` is untimed in every mode. Release 3.2 mends all four.

Release 3.0
-----------

Release 3.0 of the ``sfc`` block is the cost-down derivative ``sfc_compact``:
the function, ports and registers of release 2.1 in the smaller slot of the
cost-down SoC, a die of 219.996 x 157.140 um (34,570 um2) against 38,226 um2.
It was synthesized and laid out anew in ``build/sfc_compact`` (``make
compact-layout``, layout run c5) and signed off by
``signoff/sfc_compact.toml`` in sign-off run 28, which recorded its figures
(``runs/compact.rst``). BLOCK_INFO reads version 0x03, as in release 2.1.

Release 3.0 is commit ``44ec390``, and its release run is sign-off run 29:
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty HOME
and an empty build folder (``runs/so29.rst``). It rebuilt the layout to the
final DEF and GDS below, gave SIGNOFF PASS under the release bars (31 checks,
19 of 19 recorded figures equal to run 28's), and every project check, the
self-test checks, the equivalence with the 2.1 RTL, the views and the list of
port arcs passed. Releases 1.0 to 2.0 rebuilt equal to their notes in the same
run, but the comparison of release 2.1 stopped, since ``make signoff`` no
longer made its synthesis. With that fixed (commit ``7af0e1b``), ``make
release-check`` in another fresh clone rebuilt releases 1.0 to 2.1 equal to
their notes.

Release 3.0 is not a drop-in for release 2.1. Its block LEF, pin positions,
port timing and scan chains are its own. The pins keep their sides, and their
order follows the new placement (*Harzburgite-SFC floorplan tables, release
3.0*, section Signal pins). ``doc/port_arcs_3.0.rst`` lists every port arc of
the nine Liberty views that differs from release 2.1's by more than 5 ps, and
``handoff/chains_3.0.tsv`` lists the chains, so you must time the SoC and
generate scan patterns from the views of release 3.0 (integration notes,
section Release 3.0 in the smaller outline).

=====================  ==============================================================
item                   runs 28 and 29, the layout of run c5
=====================  ==============================================================
verdict                SIGNOFF PASS under the release bars, 31 checks, with the
                       faults of releases 2.0 and 2.1 caught and the record's 19
                       figures equal
setup                  +29.1 ps at SS, +208.5 at TT, +275.6 at FF; shift +835.2 ps at
                       SS
hold                   +7.0 ps at SS, +7.8 at TT, +4.0 at FF
cells                  42,141 synthesized without the full adder, 48,157 in the final
                       netlist, 407 of them spare in 37 groups
floorplan check        64.3% utilisation against 64%, die 34,570 um2 against at most
                       34,700, ``clk`` chains of 1,295 to 1,296 flops
IR drop                1.95% on VDD, 1.97% on VSS
self-test IR drop      worst rail step 4 at 2.32% on VDD and 2.61% on VSS, worst at
                       the sensor step 7 at 0.22%
power                  165.1 mW at the workload (TT)
bench                  16 items passed and 24 at gate level, ``overtemp_release``
                       and ``selftest`` among them
mutants                29 of 30 and 20 of 20
coverage               100% of lines and branches
=====================  ==============================================================

=====================  ==========================================================================================================================================
figure                 release 3.0
=====================  ==========================================================================================================================================
final DEF, GDS         ``ac6c9c80bfd3e6ca0ad46a9bcc42a15b6c01fea2b9b08a2ccc61c97f7b949d43``, ``397fb8a05fcaaa8f49f2edf439fedd59c161f09f586279c3cd154ed194a25008``
=====================  ==========================================================================================================================================

``make signoff`` writes the views of release 3.0 to
``build/sfc_compact/views/``. They are the 46 views of release 2.1, written
from the new layout, with the floorplan tables of release 3.0. The manifest of
run 28's views lists the following, and run 29 rebuilt the same layout:

=============================  ===========  ================================================================
view                           bytes        sha256
=============================  ===========  ================================================================
``sfc.gds``                     74,147,608  397fb8a05fcaaa8f49f2edf439fedd59c161f09f586279c3cd154ed194a25008
``sfc.v``                        5,996,072  e54d7758f4e81915e10954717111e607d14995df2ea9be5a92717288aa6ab22a
``sfc_lvs.v``                   12,646,733  dbf93f8fd66aa3f40b1fbd89702aeee3cee797b225e6068ad7deb61f317dd720
``sfc.lef``                         31,182  ef5000cf19ea887b3eeb94893d1ca2b9a4d0d5177e7988959908c4b73e427ccb
``sfc.spef``                    64,444,226  2044e6a806322595e291e2d4c93dff578e751db176139d5cd49eec972e92f3c4
``sfc_func.sdc``                    85,280  bf1bab8897906e790a03d6abe744f4b2060e69797410b3ddc43d5efe3e9af6ef
``sfc_shift.sdc``                   85,318  07cedcd7dcd644b5b39b9f6ce144e6f51b2e9b3553551a44e6b66c71c6f98dcb
``sfc_capture.sdc``                 85,146  e9bb7a7febd40ad9abe02ddc5c5184ae251f1af507dc5f3097eb83b33cea7ebe
``sfc_func_ss.lib``                456,522  5a280ae46eb3821c1243ecd09b782081fb01444ff98fcab6684e23cc9288f11c
``sfc_func_tt.lib``                464,551  0c08fe6b97180d79016b0fdd20dbab9539c66af6e57b210ac005250864329552
``sfc_func_ff.lib``                454,401  dd41dcd6f256b2682a8ebb25e3b500a051c540a6f06f3ef533a1d289d188b732
``sfc_shift_ss.lib``               454,743  e3fd89c4ea4fc136c620737c3ce6a5a4f053f884b1a2bbdd6606fbff54228737
``sfc_shift_tt.lib``               462,793  26b34d27ee1412109b75f8e9c5b32ab9f319d30e23db99387ec4b6ff615bb2af
``sfc_shift_ff.lib``               452,661  728eaeccf99a45906992071d99f25e3c82036cbd0c104f87105a3360d8e67964
``sfc_capture_ss.lib``             454,753  af8b703164c0a591e30a9f4ebdb5108eab7dcc144e6ecb6d66d8addc81cfabf3
``sfc_capture_tt.lib``             462,796  76643415c33b3802cf28eafbc44bbb7b1b7995707a71f81bb51582a979564f6b
``sfc_capture_ff.lib``             452,663  209b18254786f17b4328dde66da72847c34daac15ac946fd70e472c28c90cdbd
``thermal_sensor.lef``               6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``            4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``            4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``            4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                   192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                 137,173,092  ee95623e765fa0521070376cbd93564b9dbf5834d6891c28397602fee363d548
``sfc_tt.sdf``                 137,101,773  8665713ba080dc7ec303ab988dfcc1d43cfee10d9099d111f28fcb2a2e7814b8
``sfc_ff.sdf``                 137,000,234  9a5553eabd68c8513e96bf8ddfff416f8ff4b697097cce634d0ad444bd8b8f7b
``fakeregfile_128x64.v``             9,960  07056ba559418c55c0cbe1e963912385d96a445c53e5042f8c247f9ad7a1bac3
``fakeram_256x128.v``                9,120  5f0044fd254c872ae308c6f789d3324e6dd7f08cf7fea22999d6c29b1f6c7799
``sfc_capture_endpoints.tsv``      106,810  353c265bdff6dd847511cf697291552d823d09e152df62beddb53c23567010ef
``sfc_rtl.f``                          274  df4cb6b4b83fb3d05cf09373da3a85f5b2d6df872e08b797b8610b9c3f0d9671
``sfc_floorplan.rst``               33,169  680d4ca8ff8abae622e1872be709b99303c0b80d17ae84c5e9fa6d35ccb0852c
``rtl/sfc_clock_gate.v``               291  37e8e929e2f0beb561a9b091dcb49feadac1baa4aa34e3ae013c33900326f4d9
``rtl/sfc_sync.v``                     446  7279dd03f84ddb42a0007cdec914dbb71d3387e65de1c486c6d895db03fd3212
``rtl/sfc_reset_sync.v``             1,209  b707a6ee354bdfa5bec296e2e8ab93c976763fc263cc0dff0521692fd33436a5
``rtl/sfc_band_ram.v``                 631  33b6becaba9f44f5ee5f127ac592c33c4421f7cdc8cf6f1e3dde5d617be84d64
``rtl/sfc_delay_ram.v``                471  11e2bcc2e7148cad939adf2e9cf251cdf1a280350411700985d485566f91efbb
``rtl/sfc_unpack.v``                20,154  686eafb0bdaf3b5c6d338e2db21a0615347658baae09d6247ab14f375c78ad9d
``rtl/sfc_band.v``                  17,522  3c586694b8fd1702b8258590e548a054934e322fa1e65bc5c6328e63b4f7738b
``rtl/sfc_delay.v``                 18,640  db54b99e7b1e397c066e1c81540e5a0eb8f2f6990cef82bcf8becefd2a03eb73
``rtl/sfc_gather.v``                 9,084  879c142e073576c58809cea159905e0276fb78f399859e561907f6b9fcf2bbd1
``rtl/sfc_check.v``                  4,291  6468827163f26ff1e8a1bba3355f677ea80ae4624435c418e2471edd4224c4ba
``rtl/sfc_recip.v``                  9,467  1f44f8b46e1173bbf91e084cf19ffa58637e7c162943b5c4fed3eff3ea3f7380
``rtl/sfc_triangulate.v``           11,685  26d97a4731d59644edcfa37390460ce3cc863bdaba833314bd8909b2929b065e
``rtl/sfc_pack.v``                   3,672  7267b2b6d4a69a6545b909f2dc36a0e7c06e898e0de142524d5fe755ca65e3de
``rtl/sfc_thermal.v``               10,367  f104c6f14e809c97821f38096f0e39f815c1560fa506a3824f4ebde237a29ca9
``rtl/sfc_mbist.v``                  8,733  82487062ac4e598193ae876045ec9b4eb80d90e318ab81e4a4e53830bd794007
``rtl/sfc.v``                       20,122  98cec89ee55de1863f66c8ea4cebbe2df672d3f2e8d73a527704f5f35b2fa96b
=============================  ===========  ================================================================

The delay files read back whole: 46,989 of 46,989 cells of the netlist view
are annotated at SS, TT and FF.

Known limitations
~~~~~~~~~~~~~~~~~

Known limitations of release 3.0 are those of release 2.1 below, and these:

- Release 3.0 is synthesized without the full adder ``FAx1``, because the
  timing model of the first layout with it was 5.4 ps optimistic at
  ``s_axis_tdata[63]``, where the worst path ran from the adder's ``CON`` to
  its ``SN`` output (``runs/compact.rst``). Its cells are therefore about 10%
  larger than those of release 2.1.
- The M7 supply straps stand at 5.4 um, twice as dense as in release 2.1, so
  self-test step 4, which runs one band macro of each bank, stays within 3%.
- 37 spare groups, with 407 spare cells, are left for later ECOs, against 49
  in release 2.0, since the standard-cell area is smaller.

Release 2.1
-----------

Release 2.1 of the ``sfc`` block is commit ``5aad238``, signed off by sign-off
run 24: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
HOME and an empty build folder, 75 min 42 s. It gave SIGNOFF PASS on
``signoff/sfc_mbist_overtemp_release.toml`` (32 checks), every project check
passed, and releases 1.0 to 2.0 rebuilt with 20, 18, 28, 29, 28, 28 and 46
views and with 1.3, 1.4 and 2.0 final DEF and GDS equal to their notes
(``runs/so24.rst``). Its figures equal those of run 22, the recorded sign-off
of the ECO's layout (19 of 19 recorded figures), and its final DEF, GDS and 46
views equal the tables below. An earlier release run, 23, stopped before the
sign-off because ``make signoff`` did not then make the 2.1 sources.

Release 2.1 is release 2.0 with the metal-only ECO ``overtemp_release``. The
over-temperature alarm now holds: ``safety_overtemp`` rises as before, and
once high it falls only with the fourth code in a row below
OVERTEMP_THRESHOLD (specification, section Over-temperature alarm (release
2.1), and integration notes, section Thermal sensor). BLOCK_INFO reads version
0x03. The ECO wires 21 of release 2.0's spare cells in 5 groups. No cell is
added, removed, resized or moved, and the base layers, the clock tree, the
outline, the pins and the block LEF are those of release 2.0. Every port arc of
the nine Liberty views lies within 5 ps of release 2.0's (0 of 8,718 tables
moved, ``doc/dropin_arcs_2.1.rst``), so the SoC's timing of release 2.0 holds.

The three new registers are spare flops on chain 1, which now holds 1,298
flops and keeps its polarity. Scan patterns of release 2.0 do not fit the
chains of release 2.1, so you must generate them from the 2.1 netlist. The
chains are listed in ``handoff/chains_2.1.tsv`` and in the integration notes,
section Scan.

=====================  ==============================================================
item                   runs 22 and 24
=====================  ==============================================================
verdict                SIGNOFF PASS under the release bars, with the base layers,
                       clock tree, ports, pins, pin order and outline of release 2.0
                       kept, and no cell added, removed, resized or moved
ECO                    21 spare cells in 5 groups, 44 nets routed again by the ECO
                       and 49 by the sign-off's count
setup                  +42.2 ps at SS, +208.1 at TT, +280.4 at FF; shift +848.2 ps at
                       SS; at the ECO's endpoints +179.0 ps at SS
hold                   +10.5 ps at SS, +6.7 at TT, +1.93 at FF; at the ECO's
                       endpoints +5.3 ps at FF
cells                  36,370 synthesized, 42,476 in the final netlist, 539 of them
                       spare, 21 of those in use
floorplan check        56.29% utilisation, ``clk`` chains of 1,294 to 1,298 flops
IR drop                1.59% on VDD, 1.46% on VSS
self-test IR drop      worst rail step 4 at 2.17%, worst at the sensor step 2 at 0.44%
power                  164.0 mW at the workload (TT)
bench                  16 items passed and 24 at gate level, ``overtemp_release``
                       and ``selftest`` among them
mutants                29 of 30 and 20 of 20
coverage               100% of 1,122 lines and 501 branches
capture test           4 loads of 9,129 bits, the load of all ones among them, with
                       0 mismatches and 0 unknown bits, each flop with an unloaded
                       bit of its own
=====================  ==============================================================

=====================  ==========================================================================================================================================
figure                 release 2.1
=====================  ==========================================================================================================================================
final DEF, GDS         ``240fc32816c523300a808ab60c913ba140613c180080250e15be6687d0faa0ef``, ``cf95a46a77e9da0572f0b7ea36e887a3775797449bb633bd665297159b0090b8``
=====================  ==========================================================================================================================================

``make signoff`` writes the views of release 2.1 to
``build/sfc_mbist_overtemp_release/views/``. They are the 46 views of release
2.0, written from the ECO's layout. The manifest of run 22's views lists the
following, and run 24's views are equal to it
(``scripts/release_check.py --release 2.1``):

=============================  ===========  ================================================================
view                           bytes        sha256
=============================  ===========  ================================================================
``sfc.gds``                     72,918,762  cf95a46a77e9da0572f0b7ea36e887a3775797449bb633bd665297159b0090b8
``sfc.v``                        5,574,223  7ed5e1ca2a474d4ca7ff312a7ee20ad66fd9f5ba69a9d36f73d5575344c7bf0a
``sfc_lvs.v``                   12,727,830  37f8cd85576272819e83c485bb68ad5cd4b9976885411fef7d71ffd3969b6d83
``sfc.lef``                         31,308  73063c58ab39c2b3d18abbd37b9df668eda6ab10f7f473391288adf42656e813
``sfc.spef``                    61,282,340  273f9551b5ba3f60e05f4b27bf60b9deb58fa1a4e177ac7388b964f8f5c58dc2
``sfc_func.sdc``                    88,748  f251268cd405b979a6b013c12ef064302508aae66996b86b8e1c45f8b7733661
``sfc_shift.sdc``                   88,786  e46d0ee8ca872e1fce490fb2b8035b97ec7c7758bcb3d287b491d39057b0ae51
``sfc_capture.sdc``                 88,614  5929e57409efb8d19a32669610cf9a4f25e4ccff99032859b76932a24fa055d9
``sfc_func_ss.lib``                454,428  d0303bc32ec7ac894e93fd30c004311231152f653850cb387d0951a2e7df3c4f
``sfc_func_tt.lib``                467,579  809402f6594e7319296b447c56bee4427c3cce1924aaa3ef21e2e3b0c1a97e6f
``sfc_func_ff.lib``                458,624  be41812d38fc19e95a73113cff6c0305dd003eea4caa42f0d684fadffdd94ddc
``sfc_shift_ss.lib``               452,671  95a7419cb7f8d9a2f3ce1f4a7a5431de5826939bcb847ff04b0695a675d4ef25
``sfc_shift_tt.lib``               465,880  fca27a39fbc2cac25fef62c071a483312adf9a6411792a9584aef4b9060c3549
``sfc_shift_ff.lib``               456,897  e0df2cb68ec8f0ac809e3f08197e3ccecbe67ee973075d87695fe4de0cdc3943
``sfc_capture_ss.lib``             452,673  9cce34a4a9e3421d81678bffe07293129af6916beb8ac70fdea3889cc63ff5e6
``sfc_capture_tt.lib``             465,872  aff96dc129f062a3e8295a39642bc37ad6dadedd51ae7ae7f783f34228b0cfb3
``sfc_capture_ff.lib``             456,909  97f57546a3654d0e34711590d65d6f2414a1f64cb9917db1e74e08f7038dcef4
``thermal_sensor.lef``               6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``            4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``            4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``            4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                   192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                 139,312,792  c2eb2cf75fb9c5fce17e0f77e088da67ffa0a56145d9038357755e1147c995f2
``sfc_tt.sdf``                 139,254,928  6a8f9bc9133991eb0e69caa9878b9517ce60573c8f31713ed99c952bca3423eb
``sfc_ff.sdf``                 139,155,055  f1019ddc25f6d5c37ce7452cd38fd3fd94ec7d171af41af3bb355e2a5af710ae
``fakeregfile_128x64.v``             9,960  07056ba559418c55c0cbe1e963912385d96a445c53e5042f8c247f9ad7a1bac3
``fakeram_256x128.v``                9,120  5f0044fd254c872ae308c6f789d3324e6dd7f08cf7fea22999d6c29b1f6c7799
``sfc_capture_endpoints.tsv``      113,577  71815f9b1d2e68f561781b8e93d0858335d3d40608440e8c5a7b2d99d085f82b
``sfc_rtl.f``                          274  df4cb6b4b83fb3d05cf09373da3a85f5b2d6df872e08b797b8610b9c3f0d9671
``sfc_floorplan.rst``               36,540  01b360864a5263506dc663da448840f9f2aac42496ccef237812a9d789c703f3
``rtl/sfc_clock_gate.v``               291  37e8e929e2f0beb561a9b091dcb49feadac1baa4aa34e3ae013c33900326f4d9
``rtl/sfc_sync.v``                     446  7279dd03f84ddb42a0007cdec914dbb71d3387e65de1c486c6d895db03fd3212
``rtl/sfc_reset_sync.v``             1,209  b707a6ee354bdfa5bec296e2e8ab93c976763fc263cc0dff0521692fd33436a5
``rtl/sfc_band_ram.v``                 631  33b6becaba9f44f5ee5f127ac592c33c4421f7cdc8cf6f1e3dde5d617be84d64
``rtl/sfc_delay_ram.v``                471  11e2bcc2e7148cad939adf2e9cf251cdf1a280350411700985d485566f91efbb
``rtl/sfc_unpack.v``                20,154  686eafb0bdaf3b5c6d338e2db21a0615347658baae09d6247ab14f375c78ad9d
``rtl/sfc_band.v``                  17,522  3c586694b8fd1702b8258590e548a054934e322fa1e65bc5c6328e63b4f7738b
``rtl/sfc_delay.v``                 18,640  db54b99e7b1e397c066e1c81540e5a0eb8f2f6990cef82bcf8becefd2a03eb73
``rtl/sfc_gather.v``                 9,084  879c142e073576c58809cea159905e0276fb78f399859e561907f6b9fcf2bbd1
``rtl/sfc_check.v``                  4,291  6468827163f26ff1e8a1bba3355f677ea80ae4624435c418e2471edd4224c4ba
``rtl/sfc_recip.v``                  9,467  1f44f8b46e1173bbf91e084cf19ffa58637e7c162943b5c4fed3eff3ea3f7380
``rtl/sfc_triangulate.v``           11,685  26d97a4731d59644edcfa37390460ce3cc863bdaba833314bd8909b2929b065e
``rtl/sfc_pack.v``                   3,672  7267b2b6d4a69a6545b909f2dc36a0e7c06e898e0de142524d5fe755ca65e3de
``rtl/sfc_thermal.v``               10,367  f104c6f14e809c97821f38096f0e39f815c1560fa506a3824f4ebde237a29ca9
``rtl/sfc_mbist.v``                  8,733  82487062ac4e598193ae876045ec9b4eb80d90e318ab81e4a4e53830bd794007
``rtl/sfc.v``                       20,122  98cec89ee55de1863f66c8ea4cebbe2df672d3f2e8d73a527704f5f35b2fa96b
=============================  ===========  ================================================================

The delay files read back whole: 41,260 of 41,260 cells of the netlist view
are annotated at SS, TT and FF.

Known limitations
~~~~~~~~~~~~~~~~~

- Releases 1.0 to 2.0 keep the alarm that follows every compare of the code
  with the threshold. Only release 2.1 holds it.
- A high alarm stays high while conversions are disabled, although
  SENSOR_STATUS then shows a code below the threshold, until four codes below
  it arrive after conversions are enabled again or a reset.
- The bench has 12 runs, the most that the sign-off takes, so the run
  ``overtemp_release`` begins with the whole stimulus of ``thermal`` and takes
  its place.
- 44 of the 49 spare groups, with 518 spare cells in all, are left for later
  ECOs (floorplan tables, section Spare cells).

Release 2.0
-----------

Release 2.0 of the ``sfc`` block is commit ``5d0a3e2``, signed off by sign-off
run 21, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
HOME. The run rebuilt releases 1.0 to 1.4, whose 20, 18, 28, 29, 28 and 28
views equal the tables of their release notes below, and whose 1.3 and 1.4
final DEF and GDS equal the checksums that the notes give. Release 1.4 is
therefore signed off by run 17 and by its checksums, and was not signed off
again. The run then signed off ``signoff/sfc_mbist.toml`` under the release
bars with SIGNOFF PASS (32 checks, the record among them, 19 of 19 figures
within 2% of run 20), and every project check, the self-test IR check, the
band macro pins proof, the run through the scan chains, the views and the
drop-in check passed. It took 69 minutes.

Release 2.0 is the derivative ``sfc_mbist`` of the 1.0 GHz block, laid out
anew as a drop-in for release 1.4. It adds a memory self-test, which runs
March C- on the 22 macros and reports the first mismatch, and 49 groups of
spare cells for later metal-only ECOs. You start a run through
SELFTEST_CONTROL and read its result in SELFTEST_STATUS, both on the global
page (integration notes, section Memory self-test). A run takes 56,323 cycles,
56.3 us at 1.0 GHz, and the input stream stalls for all of it. BLOCK_INFO
reads version 0x02. Every pixel gives the same result in every cycle as in
release 1.4 while the self-test is idle.

The outline, the signal and supply pins and the block LEF are those of
release 1.4, and the macros and the sensor stand where release 1.1 has them.
The standard cells, the scan chains and the clock tree are new, so you must
generate scan patterns from the 2.0 netlist and time the SoC with the 2.0
Liberty models (section Port timing below). The seven ``clk`` chains hold
1,294 or 1,295 flops and chain 7 holds 62 from its falling-edge flop, as in
release 1.4. The spare flops are on no chain.

The band now drops a write to the word that its bank reads on the same edge,
so that no scan load can give a band register file a read and a write of one
word on one edge (``make macro-pins-proof``). Releases 1.1 to 1.4 have no
such guard, and the integration notes, section Scan, give the pattern
generator's constraint for them.

=====================  ==============================================================
item                   run 21, the layout of run d3
=====================  ==============================================================
verdict                SIGNOFF PASS under the release bars, with the ports, pins, pin
                       order and outline of release 1.4 kept
setup                  +42.2 ps at SS, +207.9 at TT, +280.7 at FF; shift +848.3 ps at SS
hold                   +10.7 ps at SS, +6.7 at TT, +1.93 at FF
cells                  36,491 synthesized, 42,476 in the final netlist, 539 of them spare
floorplan check        56.29% utilisation, ``clk`` chains of 1,294 to 1,295 flops
IR drop                1.59% on VDD, 1.46% on VSS; the sensor's pins 0.43% and 0.36%
self-test IR drop      worst rail step 4 at 2.17%, worst at the sensor step 2 at 0.44%
power                  164.0 mW at the workload (TT)
bench                  16 items passed and 24 at gate level, ``selftest`` among them
mutants                29 of 30 and 20 of 20
coverage               100% of 1,118 lines and 499 branches
capture test           4 loads of 9,126 bits, the load of all ones among them, with
                       0 mismatches and 0 unknown bits
=====================  ==============================================================

=====================  ==========================================================================================================================================
figure                 release 2.0
=====================  ==========================================================================================================================================
final DEF, GDS         ``61229273707c06152475374ce9b3d5326861dd512a73ccf374a5e7b94a9364f0``, ``8cd23bc39561db7164a5e322fc57e4a28f1e89f0a43090b6b2f039cf24324963``
=====================  ==========================================================================================================================================

``make signoff`` writes the views of release 2.0 to ``build/sfc_mbist/views/``.
The manifest of the release run lists:

=============================  ===========  ================================================================
view                           bytes        sha256
=============================  ===========  ================================================================
``sfc.gds``                     72,888,328  8cd23bc39561db7164a5e322fc57e4a28f1e89f0a43090b6b2f039cf24324963
``sfc.v``                        5,572,426  5086a140d8c64cc67cb5f5025bc7130f910310ef7a0ffec7590ebd02d519e895
``sfc_lvs.v``                   12,726,033  f2f4eebad4e2cd1ea4ad13e30a64998586fc6ee6c188202386c4f9240cd482a8
``sfc.lef``                         31,308  73063c58ab39c2b3d18abbd37b9df668eda6ab10f7f473391288adf42656e813
``sfc.spef``                    61,234,247  d5ddf0d81bf829493524f1b0c9f13097f45dfa37c4dbdf6d2f3f63db0879f1c1
``sfc_func.sdc``                    88,748  f251268cd405b979a6b013c12ef064302508aae66996b86b8e1c45f8b7733661
``sfc_shift.sdc``                   88,786  e46d0ee8ca872e1fce490fb2b8035b97ec7c7758bcb3d287b491d39057b0ae51
``sfc_capture.sdc``                 88,614  5929e57409efb8d19a32669610cf9a4f25e4ccff99032859b76932a24fa055d9
``sfc_func_ss.lib``                454,365  b74efe4926183ef3ee29ba0165914f697f4bf87c2eedbad28ba7cb09a1d40327
``sfc_func_tt.lib``                467,545  73f6c0cdcc3357bfde921f9e115decbbc3fef83d47d5f6768781689f49ab1e90
``sfc_func_ff.lib``                458,681  4f57484d9b93bfeb4302316c09e90652eba7391e6ac48995379e9d6a7a2a382a
``sfc_shift_ss.lib``               452,602  c173357ee794ffeef7ce0458166fd85e88a2bdfa5c0621ea0b5d0581c89a59b4
``sfc_shift_tt.lib``               465,830  369e2873072e846a2d41cc917a9bec942ef3465543cb1bbf0082cbe8219f2497
``sfc_shift_ff.lib``               456,970  6d6373a2db92ae8aa329d396b84145fbd1bf0d54aaaf18f43b909ff74560ba5b
``sfc_capture_ss.lib``             452,604  ca7eb6fd08c62977114df2566916133565d7b6d5ebdc776e41bfba4b058761ad
``sfc_capture_tt.lib``             465,828  b3df4d34b3a8edc901494dbf06657c1db45f1f5217c49b28a07486c6451ae186
``sfc_capture_ff.lib``             456,974  0014e256d8461b34f508233d29b82cf7895d9c892a29628f1072bd757fdc4b70
``thermal_sensor.lef``               6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``            4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``            4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``            4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                   192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                 139,311,891  f1008bc7299ffff9b0fa5c8a10a9e8a2f2263dd39c3441d4b739c84005d6a52f
``sfc_tt.sdf``                 139,254,011  60508fa2466e8efb2331b57da123bc1b4e7e141f2883cc6b6c65ff9b20c6dd1b
``sfc_ff.sdf``                 139,154,114  08b216ed798aedb1e85f19fb55ff2bbfa5e5bfb77c392b11043168c7d21624e6
``fakeregfile_128x64.v``             9,960  07056ba559418c55c0cbe1e963912385d96a445c53e5042f8c247f9ad7a1bac3
``fakeram_256x128.v``                9,120  5f0044fd254c872ae308c6f789d3324e6dd7f08cf7fea22999d6c29b1f6c7799
``sfc_capture_endpoints.tsv``      113,473  e726c83961cd9ae9d70d3e116202ee580108cf21be25a2cc6af2484714939f3a
``sfc_rtl.f``                          274  df4cb6b4b83fb3d05cf09373da3a85f5b2d6df872e08b797b8610b9c3f0d9671
``sfc_floorplan.rst``               29,934  c27144a2f41ccb899587a51ca80629c35eef6e3665e617807c0eb493702d2951
``rtl/sfc_clock_gate.v``               291  37e8e929e2f0beb561a9b091dcb49feadac1baa4aa34e3ae013c33900326f4d9
``rtl/sfc_sync.v``                     446  7279dd03f84ddb42a0007cdec914dbb71d3387e65de1c486c6d895db03fd3212
``rtl/sfc_reset_sync.v``             1,209  b707a6ee354bdfa5bec296e2e8ab93c976763fc263cc0dff0521692fd33436a5
``rtl/sfc_band_ram.v``                 631  33b6becaba9f44f5ee5f127ac592c33c4421f7cdc8cf6f1e3dde5d617be84d64
``rtl/sfc_delay_ram.v``                471  11e2bcc2e7148cad939adf2e9cf251cdf1a280350411700985d485566f91efbb
``rtl/sfc_unpack.v``                20,154  d9bc929d489cde28af401abbfabf1ec9d9f3f83e48573737c5ec13c2ed936afd
``rtl/sfc_band.v``                  17,522  3c586694b8fd1702b8258590e548a054934e322fa1e65bc5c6328e63b4f7738b
``rtl/sfc_delay.v``                 18,640  db54b99e7b1e397c066e1c81540e5a0eb8f2f6990cef82bcf8becefd2a03eb73
``rtl/sfc_gather.v``                 9,084  879c142e073576c58809cea159905e0276fb78f399859e561907f6b9fcf2bbd1
``rtl/sfc_check.v``                  4,291  6468827163f26ff1e8a1bba3355f677ea80ae4624435c418e2471edd4224c4ba
``rtl/sfc_recip.v``                  9,467  1f44f8b46e1173bbf91e084cf19ffa58637e7c162943b5c4fed3eff3ea3f7380
``rtl/sfc_triangulate.v``           11,685  26d97a4731d59644edcfa37390460ce3cc863bdaba833314bd8909b2929b065e
``rtl/sfc_pack.v``                   3,672  7267b2b6d4a69a6545b909f2dc36a0e7c06e898e0de142524d5fe755ca65e3de
``rtl/sfc_thermal.v``                9,628  2a21299bcca32b38b5d1326783ed02accfc06eb686d4196fc0c3b7467356399b
``rtl/sfc_mbist.v``                  8,733  82487062ac4e598193ae876045ec9b4eb80d90e318ab81e4a4e53830bd794007
``rtl/sfc.v``                       20,122  98cec89ee55de1863f66c8ea4cebbe2df672d3f2e8d73a527704f5f35b2fa96b
=============================  ===========  ================================================================

The RTL files are those that ``make mbist-sources`` writes and that the
layout was synthesized from, listed in ``sfc_rtl.f`` (hand-off guide). The
SRAM models are the derivative's, which return an unknown word for a read
that meets a write of the same word on one edge and take injected faults
(hand-off guide, section SRAM models). OpenSTA reads each SDF back with
41,260 of 41,260 cells annotated at SS, TT and FF, and 926,886 of 948,348
cell arcs, 138,649 of 138,673 wires and 182,159 of 191,512 timing checks.
The arcs it leaves out are conditional IOPATH and width entries, as in
release 1.4.

Port timing
~~~~~~~~~~~

``make mbist-dropin-check`` found the block LEF equal to release 1.4's and
every port arc of the nine Liberty views present in both releases. 4,326 of
8,718 tables moved by more than its tolerance of 5 ps, in 289 arcs, which
*Release 2.0 against release 1.4: port arcs that moved* lists with both
releases' figures. The largest moves at SS are:

=======================  ========================  ==============  ======  ======
pin                      arc                       change at SS    1.4     2.0
=======================  ========================  ==============  ======  ======
``scan_out[3]``          clock to output, late     -187.1 ps       657.6   471.1
``s_axis_tdata[36]``     setup                     +117.9 ps       -80.3   36.6
``s_axis_tdata[37]``     setup                     +109.1 ps       -80.7   28.1
``scan_out[5]``          clock to output, late     +106.3 ps       537.5   643.7
``s_axis_tuser[0]``      setup                     -95.3 ps        242.9   162.9
``s_axis_tuser[2]``      hold                      +82.2 ps        60.5    142.0
``s_axis_tready``        output transition         +84.0 ps        45.9    55.6
=======================  ========================  ==============  ======  ======

The figures of the last two columns are the tables' middle points in ps.
Every arc stays within the block's port budgets, which the sign-off checks in
every mode and corner, but a top level timed with release 1.4's models must
be timed again with those of release 2.0.

Known limitations
~~~~~~~~~~~~~~~~~

Known limitations of release 2.0 are those of release 1.4 below, and these:

- The self-test IR check is an upper bound. Every macro keeps its workload
  power and a macro under test takes its step power on top, and the logic
  keeps its workload power although the datapath idles in a run. The step
  power comes from the requirements' energy per access. The SRAMs' Liberty
  power at one access per cycle was not used, and may price a macro under
  test above it.
- A mutant that holds the band's write guard at 0 changes no functional
  result, so the bench can't catch it. The capture test's load of all ones
  and ``make macro-pins-proof`` do.
- The sign-off reports no separate figure for the self-test's paths. The
  router's own extraction gives +162.9 ps for the self-test's worst path and
  +329.5 ps for the band's write guard on the final layout.
- A run stalls the input stream for 56.3 us, so it is meant for start-up or a
  test window.

Release 1.4
-----------

Release 1.4 of the ``sfc`` block is commit ``16d1b2e``, signed off by sign-off
run 17, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
HOME. The run rebuilt releases 1.0 to 1.3, whose 20, 18, 28 and 29 views
equal the tables of their release notes below, and whose 1.2 DEF and GDS
equal release 1.1's. It then signed off both configurations of release 1.4
under the release bars with SIGNOFF PASS: ``signoff/sfc_chain7_head.toml``
(32 checks, among them frozen, goals, both faults and the record, 18 of 18)
and ``signoff/sfc_1200_chain7_head.toml`` (32). Every project check passed on
both layouts, and both manifests record the verdict PASS. The run took
57 minutes.

Release 1.4 is ECO chain7_head, a metal-only change of releases 1.1 and 1.3.
Scan chain 7 now starts on its falling-edge flop, ``u_thermal.sensor_start``,
so each of its 62 flops holds a bit of its own, a load or unload takes 62
shift cycles, and every flop's capture reaches ``scan_out[7]``. ``scan_in[7]``
is sampled on the falling edge of the shift clock, so you must hold it until
then (integration notes, section Scan), and scan patterns must be generated
from the 1.4 netlists. No cell was added, removed, resized or moved, and the
base layers, clock tree, pins and block LEF are those of releases 1.1 and 1.3.
The 1.0 GHz block's ECO rerouted 5 nets, against a goal of at most 7, and the
grade's 4, against at most 6. The frozen check compared each layout with the
final DEF of release 1.1 or 1.3 and found the base layers, clock tree, ports,
pins, pin order and outline kept.

ECO chain7_head starts from the routed databases of release 1.1, which release
1.2 shares, and of the grade. ``make chain7-layout chain7-grade-layout``
writes ``build/sfc_chain7_head`` and ``build/sfc_1200_chain7_head``. The ECO
is described in the floorplan document, section ECO chain7_head, and its runs
in ``runs/chain7.rst``.

=====================  ============================================  ============================================
figure                 1.0 GHz block (on release 1.1)                1.2 GHz grade (on release 1.3)
=====================  ============================================  ============================================
setup, function        +27.3 ps at SS, +175.3 at TT, +256.7 at FF    +15.6 ps at SS, +123.0 at TT, +164.6 at FF
setup, shift           +847.0 ps at SS                               +666.2 ps at SS
hold                   +12.7 ps at SS, +6.2 at TT, +1.30 at FF       +10.0 ps at SS, +6.5 at TT, +2.2 at FF
new hops in shift      ``scan_in[7]`` +1.87 ns setup at the falling  the same within 0.01 ns
                       edge, ``sensor_start`` +4.85 ns, hold of
                       every new hop +0.03 ns or more
scan chain 7           62 flops, 62 shift cycles                     62 flops, 62 shift cycles
capture test           4 loads of 9,000 bits, every flop with its    the same
                       own bit, no mismatch, no unknown bit
SDF read back          39,673 of 39,673 cells annotated; cell arcs   42,109 of 42,109 cells; cell arcs 738,840 of
                       873,148 of 894,456, wires 133,308 of          758,860, wires 135,447 of 135,471, checks
                       133,332, checks 178,834 of 188,012            178,834 of 188,012
final DEF, GDS         ``d7bb5294...``, ``cb5be7bf...``              ``17a25f50...``, ``5f25b3f7...``
=====================  ============================================  ============================================

The SDF read-back counts are the same at SS, TT and FF. The arcs left
unannotated are those that the handoff guide lists (section Delay files): the
full adders' arcs from ``CON``, one conditional width check of each flop's
clock pin, and 24 non-sequential hold arcs of the reset synchronisers. The
same read-back of release 1.3's SDF at SS annotates 32,917 of its 42,109
cells.

``make signoff`` writes the views of the 1.0 GHz block to
``build/sfc_chain7_head/views/``. The manifest of the release run lists:

=============================  ===========  ================================================================
view                           bytes        sha256
=============================  ===========  ================================================================
``sfc.gds``                     70,601,412  cb5be7bf157ae4435f09c98c71a83afd94f8857ace2321990fcd80951f89550e
``sfc.v``                        5,370,213  c7f012dd3f3da760716a2bd821b03035872e50263ef90dfbcec7f1e0cfddb764
``sfc_lvs.v``                   12,559,306  f448adf258f2662b65256957745e071c26cbfb5d903ae2f466bb08afe37e8aba
``sfc.lef``                         31,308  73063c58ab39c2b3d18abbd37b9df668eda6ab10f7f473391288adf42656e813
``sfc.spef``                    59,875,428  d9b2a7d06147fb072ac4a617feade954a99080f788a1f597beb07bf5666577a9
``sfc_func.sdc``                    84,596  b92e81021db39f2e51e41af9ecfad26f0c7262869f1848b9fad465190fcdd50e
``sfc_shift.sdc``                   84,634  cc14aafebfcdc52f8e1e6ac2519841180a7b3a5bcc0daabf7e5714842e4e023b
``sfc_capture.sdc``                 84,462  3e8a46b45e1395bb399e01126437bb9b8c73d6d935d938812fd05a19820e8d8b
``sfc_func_ss.lib``                455,907  6f8c542dfbf33052437096013127858628a41932990e46ecd67052972e536436
``sfc_func_tt.lib``                470,442  bc660b93433831edc3a7d36c3357087585eb10176abb0a898b6a1315fa0ff39c
``sfc_func_ff.lib``                459,883  9a44ea311c9b09b8825c8550461ccaa259e48d0f2136c0c119f0ad029ae2b7c2
``sfc_shift_ss.lib``               454,155  58cd387010813098f1171672c12442b769beb2a4226866b516c76fdc56cda672
``sfc_shift_tt.lib``               468,693  7b9ce07fcfdef9050c673ef8db8c2bb66fe997b49c885a00e797afe0c919f7fe
``sfc_shift_ff.lib``               458,127  f5f3f5ad205299390e21019519da07fd7abcf34005f89cfaab107ed2b846eb7e
``sfc_capture_ss.lib``             454,153  3975aed28d988bfa0a3d0dfe4fe3e5c093ea88a76f6d9b385dc7a339b335309f
``sfc_capture_tt.lib``             468,700  108159e0f69686fa692fc83b975e113fcfa044fa83f1e28d0093995058368d4c
``sfc_capture_ff.lib``             458,123  94ba2d61522525f9b1312e7040eca4507a1e1a8bdcad26359f30f99922a9cbf7
``thermal_sensor.lef``               6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``            4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``            4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``            4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                   192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                 132,364,012  995e0faf3fb00cc0c0eaf6c325872d37dc7eb1d2aa984ad15452a1679f39e37b
``sfc_tt.sdf``                 132,304,249  25ee463e468f46383377c21781d769b48e41bd30d360d591c9735d5093025efd
``sfc_ff.sdf``                 132,208,506  c3c046d50f34fbb2ed1d2c7eca7485d2d4cb4d288274eee53cda9967dc8036b8
``fakeregfile_128x64.v``             1,625  33cad801eb9da8e8d1bedd8d3d81bbf27dbfda03e614bcbafa353eefccdab666
``fakeram_256x128.v``                  615  d7a281f9b6bd9e0109b551edba5d8c8eaa83a71f1a92bd2ee30131608ce31964
``sfc_capture_endpoints.tsv``      111,700  7c226b50a2a3e2e686617aa111bb4a8bd0fa228f87ac2152f0cb81a04632808c
=============================  ===========  ================================================================

and those of the grade to ``build/sfc_1200_chain7_head/views/``:

=============================  ===========  ================================================================
view                           bytes        sha256
=============================  ===========  ================================================================
``sfc.gds``                     71,579,068  5f25b3f7e02b58b7be19f0406b1eed4c26fd664e176d41f6e4ea1b1d12266ba3
``sfc.v``                        5,547,181  83c48efdd5f34629991c354823276a97858db4873c56c11fad9d3bb269e3af49
``sfc_lvs.v``                   12,741,601  b87ec8d6e04bc32f51628d3f27bd34759b0c71a45f2b1e28ef1e13faeb8c888b
``sfc.lef``                         31,308  73063c58ab39c2b3d18abbd37b9df668eda6ab10f7f473391288adf42656e813
``sfc.spef``                    58,695,440  1f2837670132940117c1818ff751770936d16e146f886335d31d5be33866087b
``sfc_func.sdc``                    86,668  1242ad859bffd2537be74d06c670ae7a10a8abff72fb0e7152b5dce9f7606157
``sfc_shift.sdc``                   86,708  e824907d10a107e282402b68f3e0859635e6f523a88e49392b711e7b92a107dc
``sfc_capture.sdc``                 86,535  80d7f486a156e2f9200105e795fe69f492e603f4b74363656c42997336e0bcb7
``sfc_func_ss.lib``                455,519  9c4bb064bcfb1aacc8ff030bcd0a3e5cf78fce4f1eb3cabe0ea7b3f7dba409b0
``sfc_func_tt.lib``                468,101  ceb6c9abe1ec254e2b948fe40694461902393ce533dea23e74fe50fd5dbecc22
``sfc_func_ff.lib``                461,908  2ed007b3443035ee93da01dbc225b2726738b475629bafe93937597f7240d20b
``sfc_shift_ss.lib``               453,766  65fb60ee333326c96b62b16255b6d4f66e84dfd06968c6a72c123ba9c5e8555c
``sfc_shift_tt.lib``               466,335  4447d834284aff61252b8fa7f217a5e519a4cceb3043475f4571042ac77aba68
``sfc_shift_ff.lib``               460,149  3e6ac1d031635403c351ff18426ca4cb597aa7622ec385c6546fcf902473e338
``sfc_capture_ss.lib``             453,768  c0b5cbb729564dbd56f31575727cc925f1611a7fc6788bd39fc76acd84b45ac0
``sfc_capture_tt.lib``             466,337  9781c98078868feffbd9014b5d7fd20d324ec863872f2d568057a614e4832dd0
``sfc_capture_ff.lib``             460,156  6ffd58fef40e06a4370e0aa1790c5c632c461cc694727f42a5b07964d63c856d
``thermal_sensor.lef``               6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``            4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``            4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``            4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                   192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                 115,632,629  61a39d3b613171e1608c270436888883be219dd84805ec10d2c6f584971ae948
``sfc_tt.sdf``                 115,577,017  2de8e2aac50bb17c05cd5cca4e5cfc779d0c5303151c4f8de51be10a1763d220
``sfc_ff.sdf``                 115,474,606  10858949b3ba0b989eaf7720fcf96a1d1c904639f30ea26aba23bbb334ed6ed8
``fakeregfile_128x64.v``             1,625  33cad801eb9da8e8d1bedd8d3d81bbf27dbfda03e614bcbafa353eefccdab666
``fakeram_256x128.v``                  615  d7a281f9b6bd9e0109b551edba5d8c8eaa83a71f1a92bd2ee30131608ce31964
``sfc_capture_endpoints.tsv``      132,851  caaffa02acae9556b4f1d4915691548e5591c2eb05f592b708b12279489057fe
=============================  ===========  ================================================================

Each manifest gives the commit ``16d1b2e`` with a clean work tree and the
verdict PASS. Every SDF now uses ``/`` as its divider. Every other file that
changed from releases 1.2 and 1.3 changed through the new wiring of chain 7.

Known limitations of release 1.4 are those of releases 1.3 and 1.2 below, except
the SDF's, which is fixed, and these:

- The locked capture bench and scan tracer were written for a chain that ends
  on its falling-edge flop. The checks of release 1.4 take a copy with the
  ECO's test patch, and the locked capture test fails its load of all ones on
  the 1.4 netlists.
- OpenSTA can't match the condition of some conditional IOPATH entries
  (warning 191), whose arcs then take their unconditional value.
- Hold at FF is met by 1.30 ps on the 1.0 GHz block, against 1.35 ps in
  release 1.1.
- The Liberty check takes its tolerance on the ``falling_edge`` output arcs,
  which releases 1.1 to 1.3 have on ``scan_out[7]``, from the figure counted
  from the rising edge, so it is looser on those arcs than elsewhere.

Release 1.3
-----------

Release 1.3 of the ``sfc`` block is commit ``c0c8c85``, signed off by
sign-off run 14, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with
an empty HOME. The run rebuilt releases 1.0 to 1.2 to the DEF, GDS and view
checksums of their release notes, built the 1.2 GHz grade from the committed
files, and ended with SIGNOFF PASS on the four configurations under the
release bars: ``signoff/sfc.toml`` (30 checks), ``signoff/sfc_band_write_delay.toml``
(32), ``signoff/sfc_capture.toml`` (31) and ``signoff/sfc_1200.toml`` (32,
record 18 of 18). Every project check passed on the four layouts, and every
manifest records the verdict PASS. The run took 1 hour 40 minutes (10.1 GB at most).

Release 1.3 adds a speed grade of the block for the SoC's 1.2 GHz variant. It
is the RTL of release 1.1, cycle for cycle, synthesized and laid out again
with ``clk`` at 833 ps at SS, 0.63 V, 100 C, on the floorplan of release 1.1.
The 1.0 GHz block of releases 1.1 and 1.2 is unchanged. The grade is a
drop-in for it: the same ports, outline, pin shapes and order, sensor place,
M8 and M9 supply pins and block LEF, and it gives the same result in every
cycle. Its timing views, netlists, parasitics and GDS differ, and it draws
1.20 times the power, so the SoC grid's share of the supply drop is smaller
(integration notes, sections Speed grades and Supply).

``make grade-layout`` builds the grade in ``build/sfc_1200`` from the sources
of release 1.1 with the grade's test patch (``grade/sfc_1200/test.patch``).
Its closure is described in the floorplan document, section Speed grade
1.2 GHz, and its runs in ``runs/grade.rst``. Releases 1.0 to 1.2 stay as they
were.

=====================  ===================================================
figure                 release 1.3, the 1.2 GHz grade (sign-off run 14)
=====================  ===================================================
setup, function        +15.6 ps at SS (833 ps), +115.3 at TT, +149.8 at FF
setup, capture         as function
setup, shift           +666.2 ps at SS (10 ns)
hold                   +10.0 ps at SS, +6.5 at TT, +2.2 at FF, in every mode
maximum delays         0.833 ns in every mode
cells                  37,066 synthesized, 43,129 placed, 11.9% SLVT
utilisation            56.3% of the released outline, 38,226 um2
IR drop                1.89% VDD, 1.73% VSS; 0.49% and 0.40% at the sensor
power                  196.1 mW at the workload (TT), 173.1 mW in the macros
capture test           4 loads, 8,999 bits each, no mismatch, no unknown bit
final DEF, GDS         ``7fe18910...``, ``49af107d...``
=====================  ===================================================

Changes from release 1.2:

- The constraints take the core period as the mode variable ``CORE_PERIOD``
  (1000 ps by default), and every maximum delay is one core period, in shift
  too. The 1.0 GHz layouts rebuild byte for byte.
- The floorplan script takes a released core height and the released pins when
  asked, and every scan chain ends on its falling-edge flops.
- The grade's test patch counts the sensor-clock figures of the case generator
  and the testbench at the clock period. ``make grade-cases-check`` shows that
  at 1.0 ns it writes the committed cases byte for byte and keeps the locked
  bench's sensor reset bound.
- New views of the grade, in ``build/sfc_1200/views/``, with
  ``sfc_1200_views.rst``, which marks each as the same as release 1.2 or not.

``make signoff`` writes the grade's views to ``build/sfc_1200/views/``. The
manifest of the release run lists:

=============================  ===========  ================================================================
view                           bytes        sha256
=============================  ===========  ================================================================
``sfc.gds``                     71,578,726  49af107de3b8081c4cf2db5094e07871acca424cabc2084c5bdfcdb650f8cf19
``sfc.v``                        5,547,181  e4a558dc9261d845b4c98cc50ee5ff51967739102f07b99bddf8ffdced25e065
``sfc_lvs.v``                   12,741,601  a861ee083172f410b4b51435b1d977f5bb4d688e034309ab103608d3ec03e0be
``sfc.lef``                         31,308  73063c58ab39c2b3d18abbd37b9df668eda6ab10f7f473391288adf42656e813
``sfc.spef``                    58,695,064  e042aca7eef1a5b0f0328a7fd5b6659008498b33db71f0c321650f971dcb6256
``sfc_func.sdc``                    86,668  1242ad859bffd2537be74d06c670ae7a10a8abff72fb0e7152b5dce9f7606157
``sfc_shift.sdc``                   86,708  e824907d10a107e282402b68f3e0859635e6f523a88e49392b711e7b92a107dc
``sfc_capture.sdc``                 86,535  80d7f486a156e2f9200105e795fe69f492e603f4b74363656c42997336e0bcb7
``sfc_func_ss.lib``                455,611  847ed9df3c16080a47983c22790562a9f8bb64840890f6dde5e31fca059bbaec
``sfc_func_tt.lib``                468,058  4adbf8168d2734154d6dff996063c3982bee077c9f908e4562b39e6b86607c63
``sfc_func_ff.lib``                461,741  0ef9f7725cc5fde94d11bd01e7cb887d65b5f5b405ea61f9d5333e8c65086ccb
``sfc_shift_ss.lib``               453,850  59a46c9528f50ede68634aa8187174ad0809bfa6ec6fa3212eee0785ec3d7f5d
``sfc_shift_tt.lib``               466,280  c0bf21871bf8284a73f5e207ccd4a436bfad7ca87b4972a28b8367603869d89f
``sfc_shift_ff.lib``               460,003  f90561c8b9d076185d73067db3fd5b7c9285538cbe21b256109cf77f8d8b1394
``sfc_capture_ss.lib``             453,853  52415b120dc819a1eb9b0fe0114f7fc3686ca3b99e14e9eafb8c872e92260171
``sfc_capture_tt.lib``             466,281  822d1b38975556393f516ad73b77b66b1daeae6e0eed9f3f00e1fd4e3c011412
``sfc_capture_ff.lib``             460,002  c7ee3fff603e0cb1e31546b9f7536c5fbbf7d3532355101d79d050c55fa34173
``thermal_sensor.lef``               6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``            4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``            4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``            4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                   192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                 115,632,610  113c1d7312e217724ec5b74cb04178b5f6ad9543428fc92f6a5fcec1451f4f38
``sfc_tt.sdf``                 115,576,988  635eae193681a2a86740fc9f4ce70bfbc865e5a1aee82b9034c6b8308b48e0ff
``sfc_ff.sdf``                 115,474,586  c7b455622da2a0a4ed8b8b55d1685dd9585c158733f5c4554ccf46b412d00703
``fakeregfile_128x64.v``             1,625  33cad801eb9da8e8d1bedd8d3d81bbf27dbfda03e614bcbafa353eefccdab666
``fakeram_256x128.v``                  615  d7a281f9b6bd9e0109b551edba5d8c8eaa83a71f1a92bd2ee30131608ce31964
``sfc_capture_endpoints.tsv``      132,776  997be9f5228b6941fd852be8570f5d518f6a116198a0b5ff85f081cfaf671c5d
``sfc_1200_views.rst``               1,661  aed4df75f8629eaebb68ea5750452430a4e050475a546c933586a164d53b310b
=============================  ===========  ================================================================

The manifest gives the commit ``c0c8c85`` with a clean work tree and the
verdict PASS. The grade's block LEF and the sensor's views, the SRAM models and
the sensor model are the same files as in release 1.2.

Known limitations of release 1.3 are those of release 1.2 below, and these:

- Setup at SS is met by 15.6 ps. During closure the margin moved by 10 to 15 ps
  with small changes of the placement, so a later change of the grade's layout
  may need another closure step. The plan's bar of +45 ps at placement was not
  reached. SLVT on the critical cones and useful skew, the plan's later steps,
  were not applied, since the grade met without them.
- Hold at FF is met by 2.2 ps, with the same SRAM margins as the 1.0 GHz block.
- The supply is not a drop-in. The grade's own drop leaves the SoC grid 0.51%
  at the sensor's pins against the 1% limit, where release 1.1 left 0.55%.
- The locked four-state reset bench runs ``clk`` at 1.0 ns, so the grade's
  netlist is checked there at the clock ratio of the 1.0 GHz block, and the
  capture test gives its pulses 1.0 ns apart in a simulation without delays.
- The SDF has the limitation of release 1.2 below: OpenSTA leaves 9,192 cells
  unannotated. Fixed in release 1.4.
- ``make bench-random`` can't read the grade's cases.

.. image:: layout_1200.png
   :width: 480px
   :alt: Final layout of the 1.2 GHz grade

The final layout of the grade, the layout of sign-off run 14, drawn as the
block's in release 1.1 (``make pictures BUILD=build/sfc_1200``). The macros,
the sensor and the pins stand where release 1.1 has them.

Release 1.2
-----------

Release 1.2 of the ``sfc`` block is commit ``ca61d6f``, signed off by sign-off
run 13, ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
HOME. The run rebuilt the 1.0 layout and the ECO exactly, copied the 1.1 layout
into ``build/sfc_capture`` and ended with SIGNOFF PASS on the three
configurations under the release bars: ``signoff/sfc.toml`` (30 checks) and
``signoff/sfc_band_write_delay.toml`` (32) as in release 1.1, and
``signoff/sfc_capture.toml`` (31 checks, among them the capture mode's timing
at every corner, the fault and the record, 18 of 18). Every project check
passed on the three layouts, among them the capture test, the comparison of
capture with function and ``make capture-unchanged``, the release check that
the 1.2 DEF and GDS have the checksums of release 1.1. The run took 1 hour
6 minutes.

Commit ``fdbaf2c`` was a release candidate that was not signed off. In its
release run, sign-off run 12, the capture configuration still had a frozen
table with the 1.1 DEF as its start and three goals of no change. The frozen
check compares a changed layout with the layout that the change started from,
and it stops on a start with the same content, so run 12 ended with SIGNOFF
FAIL on ``signoff/sfc_capture.toml``. Release 1.2 changes no layout, so
``ca61d6f`` drops the table and its goals, and the identity of the layout is
shown by the checksum comparison alone.

The block of release 1.2 is the layout of release 1.1, timed in a third mode,
at-speed capture (``constraints/capture.sdc``), with the locked capture
limits. No cell, wire, port or pin changed. The capture mode holds
``scan_en`` at 0 and ``test_mode`` and both resets at 1, and keeps the
functional clocks, budgets and crossing bounds, so it differs from function
only in the reset network.

``make capture-modes`` compares the endpoint slacks of the two modes from the
sign-off's reports. ``make capture-test`` shows on the final netlist that two
at-speed pulses after a scan load give the state of two functional cycles, and
it fails on a netlist whose clock gates take ``test_mode`` as their test
enable. The launch-on-capture procedure is in the specification, section
Test, and in the integration notes, section Scan. The runs are recorded in
``runs/capture.rst``.

=====================  =========================================================
figure                 release 1.2 (sign-off run 13)
=====================  =========================================================
setup, function        +26.2 ps at SS (1.0 GHz), +174.6 at TT, +256.2 at FF
setup, capture         +26.2 ps at SS (1.0 GHz), +174.6 at TT, +256.2 at FF
setup, shift           +830.7 ps at SS (10 ns)
hold                   +12.7 ps at SS, +6.2 at TT, +1.35 at FF, in every mode
capture test           4 loads, 8,999 bits each, no mismatch, no unknown bit
capture endpoints      1,208 within 20% of their period at SS: 1,197 two-pulse,
                       11 by no scan pattern, none memory-sequential only
=====================  =========================================================

The other figures are those of release 1.1.

Changes from release 1.1:

- The sign-off times the capture mode at SS, TT and FF, and the sensor check
  runs in it at SS and FF.
- The specification's Test section gives the launch-on-capture procedure,
  which the integration notes repeat for the SoC's clock controller and the
  tester.
- The bench checks, in every run, the read schedule that surviving mutant 4
  is argued against.
- The safety outputs keep their 20 fF load in every mode, and the sign-off's
  constraint check holds it.
- New views: Liberty and SDC of the capture mode, SDF at SS, TT and FF, the
  SRAM models, and the capture endpoint list.

``make signoff`` writes the views of release 1.2 to
``build/sfc_capture/views/``. The manifest of the release run lists:

==============================  ===========  ================================================================
view                            bytes        sha256
==============================  ===========  ================================================================
``sfc.gds``                      70,598,346  2069be5e469522bef097d7db301c02ffb95a56f643965fe8cf8903f8369ef302
``sfc.v``                         5,370,213  16469f22132c3e84479a8f77984ae6364cd5d2eed6499ba8111fdd13c26751eb
``sfc_lvs.v``                    12,559,306  61da7c1e26c5670a0d58c8369507639a0ffe4511115b1701265d1867a705c707
``sfc.lef``                          31,308  73063c58ab39c2b3d18abbd37b9df668eda6ab10f7f473391288adf42656e813
``sfc.spef``                     59,867,255  d8eb72de5b0e746fdc1b54d364cef65f0f67f70ca01714b3cfbbf6b9e512012b
``sfc_func.sdc``                     84,596  b92e81021db39f2e51e41af9ecfad26f0c7262869f1848b9fad465190fcdd50e
``sfc_shift.sdc``                    84,634  cc14aafebfcdc52f8e1e6ac2519841180a7b3a5bcc0daabf7e5714842e4e023b
``sfc_capture.sdc``                  84,462  3e8a46b45e1395bb399e01126437bb9b8c73d6d935d938812fd05a19820e8d8b
``sfc_func_ss.lib``                 455,648  ef63806f66c503a5b5667b2228fe3ae7389e1a6e4c2da0daafcd1804df1f5e94
``sfc_func_tt.lib``                 470,617  23bf8951d1a0ceaf0c8f62d3033868cf6614fc61339c5800c49008942e9e820f
``sfc_func_ff.lib``                 459,880  7db649afd36f1a4f56a5d7a6400b004b2740147e6a62b39d97a1560b5de24dc3
``sfc_shift_ss.lib``                453,921  cfc6c9f032598997f6ba8ce8bcb485fdbc65d7052677af3606d0eaf4d83ea796
``sfc_shift_tt.lib``                468,871  01f073f42a788c0c35d311d1092a501bd0a1a27d898a0ac2bdb10ca81931a5d2
``sfc_shift_ff.lib``                458,107  6d0d2df25a1273c4b57011dda5948e48fcabe2c99e6ec264cfed95084a284340
``sfc_capture_ss.lib``              453,926  c42964329db17ebc5c3e0ccc8a371b773fbc70f21f4e9d9bcdaac3d85fc807b3
``sfc_capture_tt.lib``              468,876  1076012902a247a46b8c8937c46d32abec5e68091a35e9ee20f56ab42abdfafd
``sfc_capture_ff.lib``              458,107  043c65be99cba46053ec501516192d8d83bc4b631c006118646ecb8186632eef
``thermal_sensor.lef``                6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``             4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``             4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``             4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                    192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
``sfc_ss.sdf``                  132,363,979  eac68d6c19ad8442ee8651d954636610cbf7164c98bceb6a273faaf6b9d08c99
``sfc_tt.sdf``                  132,304,223  fb70d9872a1105ee9957ef2fa0c969c5198dd992ea946c37c4c6bd59cadd46ad
``sfc_ff.sdf``                  132,208,483  e67c24d1410f7c7639d7e4286498f1698dd1d3e5c136d4fbeb39c673f636b0ac
``fakeregfile_128x64.v``              1,625  33cad801eb9da8e8d1bedd8d3d81bbf27dbfda03e614bcbafa353eefccdab666
``fakeram_256x128.v``                   615  d7a281f9b6bd9e0109b551edba5d8c8eaa83a71f1a92bd2ee30131608ce31964
``sfc_capture_endpoints.tsv``       111,707  06ee57041a8a9240fd1ce87849543c2dd054231bee2a169ef38e925d6990ce50
==============================  ===========  ================================================================

The manifest gives the commit ``ca61d6f`` with a clean work tree and the
verdict PASS. The views that release 1.1 also has are byte for byte those of
release 1.1. Against the candidate ``fdbaf2c``, only the SDF files, the
endpoint list and the manifest changed: the SDF files by two comment lines at
the top and the list by one header line, which name the extraction that they
were timed with.

Known limitations of release 1.2 are those of release 1.1 below, but for the
untimed capture mode, which release 1.2 times, and these:

- Paths from and into the SRAMs are reached only by memory-sequential
  patterns, the sensor's paths and the crossings between the clocks by no scan
  pattern, and the block has no memory BIST.
- The SPEF, and with it the Liberty models, the SDF and the endpoint list,
  come from the router's extraction, which gives 8.0% more net capacitance
  than the sign-off's. On them the worst hold slack at FF reads +3.10 ps and
  the worst setup slack at SS +20.4 ps, against the sign-off's +1.35 ps and
  +26.2 ps (``make view-slack``, run 13). The sign-off's figures govern. The
  SDF leaves out the full adders' arcs between outputs.
- OpenSTA's ``read_sdf`` does not find the 9,192 cells whose flattened names
  hold a ``/`` (such as ``u_unpack/g_context...``), which the SDF writes with
  an escaped divider, and leaves them unannotated. The delay file check finds
  every cell. Gate-level simulators were not tried on the SDF. Fixed in
  release 1.4, whose SDF uses the ``/`` divider.

Release 1.1
-----------

Release 1.1 of the ``sfc`` block is commit ``ca65a78``, signed off by sign-off
run 10: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
HOME. The run rebuilt the 1.0 layout exactly (final DEF sha256
``8fa43ad5...``), ran ECO band_write_delay on it and signed off both
configurations under the release bars. ``signoff/sfc_band_write_delay.toml``
passed 32 checks, among them frozen, goals, the fault and the record (18 of
18), and ``signoff/sfc.toml`` passed 30, among them the record (18 of 18).
Every project check passed on both layouts, and ``make views`` built and
checked the views of both. The run took 37 minutes 21 s.

The block of release 1.1 is the layout of release 1.0 with one register stage
on the band's input, so that a band read and a band write of one word never
fall on one edge (see the specification, section Band hand-off). The ECO
added 75 cells (31 stage registers, 30 inverters, one NOR2, 8 scan enable leaf
buffers and 5 hold buffers of the routed repair), moved no 1.0 cell and routed
143 nets again, within its goals of at most 80 cells added, none moved and
160 nets rerouted. The ports, pins, pin order and outline are those of release
1.0, and so are the block LEF and the SDC views, byte for byte.

ECO band_write_delay is a patch and a script on the released layout, as the
requirements ask of a change after release. ``eco/band_write_delay/`` holds
the RTL patch, the test patch and the layout script. ``make eco-layout``
applies both patches to a copy of the frozen sources in
``build/sfc_band_write_delay/src``, synthesizes the copy with the frozen
synthesis script as the reference for equivalence, and runs the script on the
routed 1.0 database. The script places the 31 stage registers with their
inverters and reset gate beside the band's input registers, clocks them and
stitches them into the scan chains, gives their scan enable pins new leaf
buffers, routes the changed nets, and repairs and fills as the 1.0 flow does.
The ECO is described in the floorplan document, section ECO band_write_delay,
and its runs in ``runs/eco_layout.rst`` and ``runs/eco_bench.rst``.

=====================  =========================================================
figure                 release 1.1 (sign-off run 10)
=====================  =========================================================
die                    231.336 x 165.240 um, 38,226 um2, 1.400:1
cells                  40,693 placed, 16 stream contexts
utilisation            55.7%
setup                  +26.2 ps at SS (1.0 GHz), every corner and mode met
hold                   +1.35 ps at FF, every corner and mode met
IR drop                1.60% VDD, 1.45% VSS (3% allowed)
power                  163.5 mW at the workload, TT (estimate)
throughput, latency    1.000 pixel per cycle, 23 cycles (26 allowed)
scan chains            7 on ``clk`` of 1,272 to 1,285 flops, 62 on ``sensor_clk``
=====================  =========================================================

Changes from release 1.0:

- Lw is 6, and P stays 3. The read schedule, the latency and the throughput
  are unchanged.
- Chains 0 to 4 are longer, so scan patterns must come from the 1.1 netlist.
- The GDS is written with zero header times, so a rebuild of the same layout
  gives the same checksum.
- One SPEF, ``sfc.spef``, serves the three timing corners, since the kit's
  extraction has one RC corner. Release 1.0 shipped the same extraction under
  three names.

``make signoff`` writes the views of release 1.1 to
``build/sfc_band_write_delay/views/``. The manifest of the release run lists:

==========================  ===========  ================================================================
view                        bytes        sha256
==========================  ===========  ================================================================
``sfc.gds``                  70,598,346  2069be5e469522bef097d7db301c02ffb95a56f643965fe8cf8903f8369ef302
``sfc.v``                     5,370,213  16469f22132c3e84479a8f77984ae6364cd5d2eed6499ba8111fdd13c26751eb
``sfc_lvs.v``                12,559,306  61da7c1e26c5670a0d58c8369507639a0ffe4511115b1701265d1867a705c707
``sfc.lef``                      31,308  73063c58ab39c2b3d18abbd37b9df668eda6ab10f7f473391288adf42656e813
``sfc.spef``                 59,867,255  d8eb72de5b0e746fdc1b54d364cef65f0f67f70ca01714b3cfbbf6b9e512012b
``sfc_func.sdc``                 84,596  b92e81021db39f2e51e41af9ecfad26f0c7262869f1848b9fad465190fcdd50e
``sfc_shift.sdc``                84,634  cc14aafebfcdc52f8e1e6ac2519841180a7b3a5bcc0daabf7e5714842e4e023b
``sfc_func_ss.lib``             455,648  ef63806f66c503a5b5667b2228fe3ae7389e1a6e4c2da0daafcd1804df1f5e94
``sfc_func_tt.lib``             470,617  23bf8951d1a0ceaf0c8f62d3033868cf6614fc61339c5800c49008942e9e820f
``sfc_func_ff.lib``             459,880  7db649afd36f1a4f56a5d7a6400b004b2740147e6a62b39d97a1560b5de24dc3
``sfc_shift_ss.lib``            453,921  cfc6c9f032598997f6ba8ce8bcb485fdbc65d7052677af3606d0eaf4d83ea796
``sfc_shift_tt.lib``            468,871  01f073f42a788c0c35d311d1092a501bd0a1a27d898a0ac2bdb10ca81931a5d2
``sfc_shift_ff.lib``            458,107  6d0d2df25a1273c4b57011dda5948e48fcabe2c99e6ec264cfed95084a284340
``thermal_sensor.lef``            6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``         4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``         4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``         4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``                192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
==========================  ===========  ================================================================

The manifest gives the commit ``ca65a78`` with a clean work tree and the
verdict PASS. The views of release 1.0 are still built, into
``build/sfc/views/``.

Known limitations of release 1.1 are those of release 1.0 below, but for the
band's same-edge access at W = 1, which is fixed, and these:

- Hold at the fast corner is met by 1.35 ps.
- Two mutants survive, each shown in the design review to change no output:
  mutant 107 of ``sfc_gather`` and mutant 4, which holds the new stage's word
  close at 1.
- The sign-off's rtl check left 838 of 30,282 compare points to random
  cycles. The equivalence check proved the ECO's netlist against the patched
  RTL with ``scan_en`` at 0.
- Several of the new scan enable leaf buffers drive only one or two pins,
  and they keep the sizes of the leaf drivers that they copy.
- The block has 40,693 cells against the estimate of about 50,000.

.. image:: layout.png
   :width: 480px
   :alt: Final layout of releases 1.1 and 1.2

The final block of releases 1.1 and 1.2, 231.3 x 165.2 um, drawn with its
cells and macros and without wires (the layout of sign-off run 10). It shows
the memory columns, with a bank under the thermal sensor (the small box left
of centre), the unpacker along the west edge, where the input stream enters,
and the back end along the east edge, where the output stream leaves.
The routing is drawn in ``doc/layout_routing.png``, and the ECO's cells beside
the band's input registers in ``doc/eco_band.png``.

Release 1.0
-----------

Release 1.0 of the ``sfc`` block is commit ``4cdd5d1``, signed off by sign-off
run 8: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an empty
HOME, which applied the release bars and compared its figures with
``runs/signoff.csv``. It ended with SIGNOFF PASS, with 30 checks passed and
none failed (frozen, antenna, levels and faults had nothing to judge). Every
project check passed, and ``make views`` built and checked every view from the
final database, DEF and GDS that the run's sign-off read.

The block is the one that sign-off run 7 signed off. No input of a layout
stage changed between ``7d02e32`` and this commit, and run 8 rebuilt the
layout from the committed files into a final DEF equal to run 7's (sha256
``8fa43ad5...``). ``make finish`` still rebuilds that database exactly, and
sign-off runs 9, 10 and 12 signed it off again.

=====================  =========================================================
figure                 release 1.0 (sign-off run 8)
=====================  =========================================================
die                    231.336 x 165.240 um, 38,226 um2, 1.400:1
cells                  35,768 synthesized, 40,618 placed, 16 stream contexts
utilisation            55.7%
setup                  +25.1 ps at SS (1.0 GHz), every corner and mode met
hold                   +1.5 ps at FF, every corner and mode met
IR drop                1.60% VDD, 1.45% VSS (3% allowed)
power                  163.4 mW at the workload, TT (estimate)
throughput, latency    1.000 pixel per cycle, 23 cycles (26 allowed)
=====================  =========================================================

Views
-----

``make views`` writes the views to ``build/sfc/views/`` (see the integration
notes, section Hand-off views). None of them is committed. Each is listed
with its sha256 checksum in ``build/sfc/views/MANIFEST``, which also gives the
commit and the sign-off verdict of the run that made it. The manifest of the
release run lists:

=========================  ===========  ================================================================
view                       bytes        sha256
=========================  ===========  ================================================================
``sfc.gds``                 70,520,032  f3cba3c38f8c4d762c2291d9d2e05425d0fcd22c8fe8e675d5ac38ca9b500f10
``sfc.v``                    5,356,870  53385ea47961cc3df178cfceb6c3ca3b94ff7236ce65dc9496df728bd2fea07e
``sfc_lvs.v``               12,545,452  4f9e1f5de6785477e29c2d0f3183ebff819dab58496d46a1379b67bca956f44f
``sfc.lef``                     31,308  73063c58ab39c2b3d18abbd37b9df668eda6ab10f7f473391288adf42656e813
``sfc_ss.spef``             59,815,959  cc6fc66f045ccd41342dba166f1862ec655385e80723448866fb322facb1fb23
``sfc_tt.spef``             59,815,959  cc6fc66f045ccd41342dba166f1862ec655385e80723448866fb322facb1fb23
``sfc_ff.spef``             59,815,959  cc6fc66f045ccd41342dba166f1862ec655385e80723448866fb322facb1fb23
``sfc_func.sdc``                84,596  b92e81021db39f2e51e41af9ecfad26f0c7262869f1848b9fad465190fcdd50e
``sfc_shift.sdc``               84,634  cc14aafebfcdc52f8e1e6ac2519841180a7b3a5bcc0daabf7e5714842e4e023b
``sfc_func_ss.lib``            455,734  f7f33b6f4b73e8a77faea8272fd66b63417f6dd5b15226880a80d79e6a15dd6a
``sfc_func_tt.lib``            470,438  e6461a3708cbab89b1f0b8395543ee215c47278f334fd193ba817135a0f4a9b2
``sfc_func_ff.lib``            460,000  f4e21b1c1c650f349ac4532225706ddb949dc5d6692632ba21d923b088908124
``sfc_shift_ss.lib``           454,208  89e2fbde75d2319d6951d5ecf900db66d6b1f4ecd3dd764272c5172875ebef17
``sfc_shift_tt.lib``           468,667  dc10ae22a555199415312a1de57bc27452b7660f2a224518295f4195bf787b80
``sfc_shift_ff.lib``           458,235  8d26f017ce8d99f2a7098754e73437cf48f231f87bed7d89830e57c8dec60265
``thermal_sensor.lef``           6,818  f11b5c575ee0aa5ca8be50d2519a6d116c19e0ca604e9cf9c65da57614f00987
``thermal_sensor_ss.lib``        4,037  d2773de253d79c8f022547dcd1be30b49424b393a07a0c5813f8fbdda07a029f
``thermal_sensor_tt.lib``        4,023  7f9a9ec27ee1dee48e18c674f9ae003e655d5734a6ab452ddf24f2b45dd9cd57
``thermal_sensor_ff.lib``        4,023  08df739a912115dde4600a68ebdf51ab1f5d35842c364977b18fb7dd61414342
``thermal_sensor.v``               192  a670f75ca039d00b49e0ee274ee0d636c81e515dab0e8d4b52e83fcb59750363
=========================  ===========  ================================================================

The release run's GDS carried the time at which it was written in its header,
so the checksum in that run's manifest (``23b6749b...``) can't be reproduced.
The GDS row above gives the same layout written from the release DEF with zero
header times by the writer of release 1.1.

The three SPEF files are one extraction under three names, since the kit has
one set of RC rules. The manifest gives the commit ``4cdd5d1`` with a clean
work tree and the verdict PASS.

Known limitations
-----------------

- The SRAM macros have typical views only. Their paths in every corner's
  timing, the power and the IR drop are estimates.
- Hold at the fast corner is met by 1.5 ps.
- The sign-off times the functional and the shift mode. Capture with
  ``scan_en`` low and ``test_mode`` high is timed by neither.
- The sign-off's rtl check left 837 of 30,189 compare points to random
  cycles. The equivalence check proved the final netlist against the RTL
  with ``scan_en`` at 0.
- The kit has no antenna rules, so no antenna check was made.
- At W = 1 the band's last read of a row and the write that replaces it fall
  on the same edge, and the design relies on the register file returning the
  old word.
- While 16 configuration reads are outstanding, pixels run at half rate.
- The RTL's assertions can fire in the first two cycles of a random two-state
  start, before the reset acts. The testbench passes on every seed.
- The block Liberty models carry no power and leave the on-chip derate off
  their clock-to-output tables. The SPEF files come from the layout tool's
  extraction, about 8% above the sign-off's in net capacitance.
- The block has 40,618 cells against the estimate of about 50,000, at the
  largest number of contexts that the requirements accept.

Nothing is listed in ``signoff/pending``.
