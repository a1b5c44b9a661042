module pbd (clk);
 input clk;
 fakeram_256x128 \u_store.u_store_b0_lo.u_macro  (.clk(clk));
 fakeram_256x128 \u_store.u_store_b0_hi.u_macro  (.clk(clk));
 fakeram_256x128 \u_store.u_store_b1_lo.u_macro  (.clk(clk));
 fakeram_256x128 \u_store.u_store_b1_hi.u_macro  (.clk(clk));
 fakeram_256x128 \u_store.u_store_b2_lo.u_macro  (.clk(clk));
 fakeram_256x128 \u_store.u_store_b2_hi.u_macro  (.clk(clk));
 fakeram_256x128 \u_store.u_store_b3_lo.u_macro  (.clk(clk));
 fakeram_256x128 \u_store.u_store_b3_hi.u_macro  (.clk(clk));
 fakeram7_64x256 \u_front.u_staging.u_stage_even.u_macro  (.clk(clk));
 fakeram7_64x256 \u_front.u_staging.u_stage_odd.u_macro  (.clk(clk));
 fakeram7_256x256 \u_store.u_store_b0.u_macro  (.clk(clk));
endmodule
