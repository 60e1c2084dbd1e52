r05: a false path on scan_in
============================

In ``func`` the paths from ``scan_in`` to the first ``SCD`` of each chain
came out among the worst of r04, at +0.57 ns, because they carry the same
10 ns input budget as in shift against a period of 11.764 ns. r05 tried a
``set_false_path -from scan_in`` in the functional constraints, on the
grounds that ``SCD`` only loads while ``scan_en`` is high.

The check after global placement stopped the run::

    PASS sdc_read: 0 messages while reading
    FAIL check_setup: 8 unconstrained endpoints
        u_apb.pready$_DFFE_PP0P_/SCD
        u_core_reset.stage2$_DFF_PN0_/SCD
        u_ds_pipe.u_ctx.gen_entry[5].entry[25]$_DFF_PP0_/SCD ...

The ``SCD`` pin of the first flip-flop of each chain has no other path, so
the false path left it with no check at all, which sign-off's
``constrained`` check fails as well. The false path was taken out again:
``scan_in`` keeps its budget in both modes, and the paths meet (+0.86 ns in
r06). This is also the run that showed the gate failing on a real input.
