module ascolite ();
  sg13g2_nor2_1 _089020_ ();
  sg13g2_dfrbpq_1 \u_window.write_count[5]$_DFFE_PN0P_ ();
  RM_IHPSG13_1P_1024x64_c2_bm_bist \u_bank0.u_mem ();
endmodule
