{"added_registers": ["r2$_DFF_P_"], "changed_registers": ["r1$_DFF_P_"]}
