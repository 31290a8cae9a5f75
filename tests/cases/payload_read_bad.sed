# Read all four payload banks of a port on every grant, so the macro model stops on a row never written
s/\.ren_in    (is2_valid\[issue_port\] & (is2_tags\[issue_port\]\[1:0\] == 2'(bank))),/.ren_in    (is2_valid[issue_port]),/
