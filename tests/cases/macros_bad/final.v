module pbd (clk);
 input clk;
 fakeram_256x128 \u_store.u_store_b0_lo.u_macro  (.clk(clk)
