/spare_g0_inv0 (/s/\.A(spare_g0_inv0_A)/.A(scan_en)/
