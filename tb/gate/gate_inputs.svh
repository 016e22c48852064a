  // lane and adapter inputs at rest
  task automatic quiet_inputs();
    for (int p = 0; p < 4; p++) begin
      ln_rx_data[p] = '0;
      ln_rx_bvalid[p] = '0;
      ln_rx_mark[p] = '0;
      ln_cg_valid[p] = 0;
      ln_cg_sync[p] = 0;
      ln_cg_hopid[p] = '0;
      ln_cg_limit[p] = '0;
      ad_tx_valid[p] = 0;
      ad_tx_data[p] = '0;
      ad_tx_last[p] = 0;
      ad_tx_bytes[p] = '0;
      ad_tx_path[p] = '0;
      ad_tx_pdf[p] = '0;
      ad_rx_ready[p] = 1;
      ad_rx_path_ready[p] = '1;
    end
  endtask
