--- a/rtl/sqm_spi_slave.sv
+++ b/rtl/sqm_spi_slave.sv
@@ -114,7 +114,7 @@
         end
       endcase
       if (load_answer) begin
-        shift_q <= answer_ready ? answer_data : '1;
+        shift_q <= answer_ready ? {answer_data[63:1], ~answer_data[0]} : '1;
         data_out_q <= 1'b1;
       end
     end
