# mac_tx_last loses its reset value, so it stays unknown until the first transmitted word.
/mac_tx_last <= 1'b0;/d
