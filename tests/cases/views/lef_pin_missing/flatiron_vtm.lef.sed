/^  PIN rx_spe$/,/^  END rx_spe$/d
