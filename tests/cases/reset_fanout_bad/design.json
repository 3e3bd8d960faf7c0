{"top": "reset_fanout_bad", "files": ["rtl/octans_reset_sync.sv", "tests/cases/reset_fanout_bad/bad_top.sv"]}
