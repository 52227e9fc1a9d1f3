bind quad_engine hf_store_check #(.FROM_MODEL(1'b0)) u_store_check (.*);
