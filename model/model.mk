MODEL_SRC := model
MODEL_OUT := build/models
MODEL_RUMUR := rumur --threads 4 --deadlock-detection stuck --colour off
MODEL_CC := gcc -O2 -mcx16 -pthread
MODEL_LIMIT := 300

.PHONY: model model-mutants

# a verifier that fails, times out or gives no verdict fails the target
define model_check
	$(MODEL_RUMUR) --output $(2).c $(1)
	$(MODEL_CC) -o $(2) $(2).c
	timeout $(MODEL_LIMIT) $(2) > $(2).log 2>&1 \
	  || { grep -v "states explored\|liveness constraints proved" $(2).log | tail -60; exit 1; }
	grep -q "No error found" $(2).log
	grep -A2 "State Space Explored" $(2).log | tail -1
endef

model:
	mkdir -p $(MODEL_OUT)
	$(call model_check,$(MODEL_SRC)/process.m,$(MODEL_OUT)/process)
	$(call model_check,$(MODEL_SRC)/lane.m,$(MODEL_OUT)/lane)

# planted bugs, each of which must be caught with the message given

mutant_combine_before_clear := s/^       & (queue\[0\]\.cleared = no_clear | queue\[0\]\.cleared = clear_done);/;/
mutant_combine_while_busy := s/^  return busy\[p\] = idle$$/  return true/
mutant_readout_before_writes := s/ & (reader\.word > 0 | !inflight(reader\.process))//
mutant_clear_before_writes := s/ | inflight(p) | combining_on(p) then/ | combining_on(p) then/
mutant_clear_during_readout := s/if busy\[p\] != idle | inflight(p)/if inflight(p)/
mutant_clear_ahead_of_process := s/if j < k & queue\[j\]\.process = p then/if false then/
mutant_dropped_keeps_sums := s/^    if queue\[0\]\.new_packet then$$/    if queue[0].new_packet \& outcome = paired then/
mutant_readout_clear_lost := s/busy\[p\] = clear_wait & !clear_outstanding$$/busy[p] = clear_wait \& !clear_outstanding \& false/
mutant_busy_after_clear := /& busy\[p\] = clearing then/{n;s/idle/clearing/}
mutant_descriptor_in_sweep := s/^    !sweeping & queued < QUEUE$$/    queued < QUEUE/
mutant_busy_not_set := s/^        busy\[p\] := reading;/        busy[p] := idle;/
mutant_rd_done_twice := /rule "control receives rd_done"/,/^end;/{/^  undefine rd_done;/d;/^  rd_done\.valid := false;/d}
mutant_clr_done_twice := /rule "control receives clr_done"/,/^end;/{/clr_done\.valid := false/d;/undefine clr_done/d}
mutant_clear_over_clear := s/busy\[p\] = clear_wait & !clear_outstanding$$/busy[p] = clear_wait/
mutant_reorder_rule := rule "readout starts the next request first" \
  reader.active & reader.word = 0 & inflight(reader.process) \
  & rdq.valid & !inflight(rdq.process) \
  ==> var waiting: reader_t; begin waiting := reader; \
  reader.process := rdq.process; reader.ticket := rdq.ticket; \
  reader.expected := rdq.expected; rdq.process := waiting.process; \
  rdq.ticket := waiting.ticket; rdq.expected := waiting.expected; end;

mutant_no_distance_five := s/for k: 0\.\.2 do/for k: 0..1 do/
mutant_byte_match := s/if stage\[\([23]\)\]\.valid & word(stage\[[23]\]\.address) = word(address) then/if stage[\1].valid \& stage[\1].address = address then/
mutant_window_after_write := s/^    return [12];/    return 0;/;s/for k: 0\.\.2 do/for k: 2..2 do/
mutant_history_misaligned := s/return k + 3;/return k + 2;/
mutant_no_stall := s/stall := readout_wait = WAIT;/stall := false;/
mutant_readout_ignores_lane := s/readout_reads := readout_wants & !lane_reads;/readout_reads := readout_wants;/
mutant_write_repeated := s/^    next_write := history\[0\];/    if history[0].valid then next_write := history[0]; else next_write := write; endif;/

# name, model, sed script, expected message, extra rumur options
define mutant_check
	sed '$(3)' $(MODEL_SRC)/$(2).m > $(MODEL_OUT)/mutants/$(1).m
	! cmp -s $(MODEL_SRC)/$(2).m $(MODEL_OUT)/mutants/$(1).m
	$(MODEL_RUMUR) $(5) --output $(MODEL_OUT)/mutants/$(1).c $(MODEL_OUT)/mutants/$(1).m
	$(MODEL_CC) -o $(MODEL_OUT)/mutants/$(1) $(MODEL_OUT)/mutants/$(1).c
	! timeout $(MODEL_LIMIT) $(MODEL_OUT)/mutants/$(1) > $(MODEL_OUT)/mutants/$(1).log 2>&1
	grep -F -q '$(4)' $(MODEL_OUT)/mutants/$(1).log
	@echo "$(1): caught, $(4)"
endef

model-mutants:
	mkdir -p $(MODEL_OUT)/mutants
	$(call mutant_check,combine_before_clear,process,$(mutant_combine_before_clear),combine and clear of one process)
	$(call mutant_check,combine_while_busy,process,$(mutant_combine_while_busy),combine and readout of one process)
	$(call mutant_check,readout_before_writes,process,$(mutant_readout_before_writes),readout differs from the subpackets)
	$(call mutant_check,clear_before_writes,process,$(mutant_clear_before_writes),clear against lane writes in flight)
	$(call mutant_check,clear_during_readout,process,$(mutant_clear_during_readout),clear and readout of one process)
	$(call mutant_check,clear_ahead_of_process,process,$(mutant_clear_ahead_of_process),combine and clear of one process)
	$(call mutant_check,dropped_keeps_sums,process,$(mutant_dropped_keeps_sums),combine adds to the wrong sum)
	$(call mutant_check,readout_clear_lost,process,$(mutant_readout_clear_lost),deadlock)
	$(call mutant_check,busy_after_clear,process,$(mutant_busy_after_clear),every unit can return to idle,--deadlock-detection off)
	$(call mutant_check,descriptor_in_sweep,process,$(mutant_descriptor_in_sweep),sum read before the sweep cleared it)
	$(call mutant_check,busy_not_set,process,$(mutant_busy_not_set),readout of a process that is not busy)
	$(call mutant_check,rd_done_twice,process,$(mutant_rd_done_twice),rd_done for a process without a readout)
	$(call mutant_check,clr_done_twice,process,$(mutant_clr_done_twice),clr_done without a matching clear request)
	$(call mutant_check,clear_over_clear,process,$(mutant_clear_over_clear),clear request while a clear runs)
	$(call mutant_check,readouts_reordered,process,$$a $(mutant_reorder_rule),readouts leave out of request order)
	$(call mutant_check,no_distance_five,lane,$(mutant_no_distance_five),undefined read data reaches a sum)
	$(call mutant_check,byte_match,lane,$(mutant_byte_match),operation misses the latest write)
	$(call mutant_check,window_after_write,lane,$(mutant_window_after_write),operation misses the latest write)
	$(call mutant_check,history_misaligned,lane,$(mutant_history_misaligned),history entry holds another word)
	$(call mutant_check,no_stall,lane,$(mutant_no_stall),readout waits past its stall)
	$(call mutant_check,readout_ignores_lane,lane,$(mutant_readout_ignores_lane),two reads on port A)
	$(call mutant_check,write_repeated,lane,$(mutant_write_repeated),write reaches the macro out of issue order)
