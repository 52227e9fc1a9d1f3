bind quad_engine hf_store_check #(.FROM_MODEL(1'b1)) u_store_check (.*);
