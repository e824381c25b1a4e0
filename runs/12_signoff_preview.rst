Run 12: sign-off checks on the globally routed database
=======================================================

While detailed routing ran, ``signoff run`` was pointed at
``8_global_route.odb`` of run 11 by a copy of the configuration in the
build folder (``files.odb`` changed, no GDS), with ``--only`` and 6 cores,
to learn early which classes of check fail. The checks that time the design
need extracted wires and could not run on a database without them::

    ERROR clocks       0 of 1 items passed, 16 s
            error run: extraction found no routed net; see .../parasitics/SS.log

``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``,
``power`` and ``ir`` stopped so. The others:

=============  =====================  ==========================================
Check          Result                 What it found
=============  =====================  ==========================================
placement      pass, 4 of 4           legal, taps within reach
grid           pass, 7 of 7
size           pass, 2 of 2
macros         pass, 11 of 11
equiv          pass, 6 of 6           compared with ``scan_en`` at 0
rtl            pass, 7 of 7           against the RTL, 1,190 s; 3 of 14,044
                                      points rest on random cycles, not proof
gatesim        pass, 20 of 20         synthesized netlist and this one, every
                                      run from three random starts and all ones
structure      fail, 4 of 6           five constant and five unread port bits
crossings      fail, 4 of 6           174 crossings with no entry, one entry
                                      matching nothing
=============  =====================  ==========================================

The tool's lines for the two failures::

    fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tdata[27], ... m_axis_tdata[31]
    fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable, apb_pwdata[15], apb_pwdata[31]
    fail unlisted/func: 174 crossings with no [[crossing]] entry: u_cfg_cdc.cfg_clear (pclk) to u_control.mismatch (clk), ...
    fail qualified/u_cfg_cdc.held_*: u_cfg_cdc.held_*, u_status_cdc.value_q*: matches no crossing that an earlier entry has not taken

Every port bit named is one that the interface defines as zero or ignored:
bits 31:27 of the output beat, the byte address bits, the access strobe
(transfers are taken in their setup phase), and two write data bits that no
register has. They are now listed under ``[[allow]]`` with those reasons.
The crossings were the held configuration word and clear, the status value
and the coefficient select, which synthesis names after the nets that they
drive (``cfg_word``, ``cfg_clear``, ``read_data``, ``coef_tap``) rather than
after their RTL registers. With the entry naming them, a second run gave::

    PASS  structure    7 of 7 items passed, 83 s
    PASS  crossings    6 of 6 items passed, 141 s

Not run here: routing, antenna, drc, lvs, the timing checks and power, which
need the routed and extracted block and its GDS.
