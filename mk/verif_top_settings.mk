# Top-level cases of the stream enables, phase increments at a settings change and short frames

TOP_TB_SETTINGS_VECTORS := PYTHONDONTWRITEBYTECODE=1 $(PYTHON) tb/top/swap_vectors.py

# Increments of the set taken for frame 0, as tests/cases/top/common/increments_start.txt writes them
TOP_TB_START_INCREMENTS := 0=0x01234567,1=0x9E3779B9,2=0x40000000,3=0x0C0FFEE0,5=0xDEADBEEF,7=0x00A5A5A5,8=0x7FFFFFFF

.PHONY: tb-top-enable-start tb-top-enable-play tb-top-short-frames

tb-top-enable-start:
	$(call top_case,tb-top-enable-start,$(TOP_TB_SETTINGS_VECTORS) $(TOP_TB_DIR)/tb-top-enable-start \
	  --seed $(TOP_TB_SEED) --copy --swap-frame 99 --unlisted-b 9 --samples 8192 \
	  --setting 0:0xDAF:$(TOP_TB_START_INCREMENTS),enable_start.txt,\
	  +ref_ppm=-42 +ref_drift=28 +osc_ppm=33 +osc_drift=-18 +max_us=24000,$(TOP_TB_MID_TIMEOUT))

# Sets in force from frames 0, 1 and 2, as tests/cases/top/enable_play.txt commits them
TOP_TB_PLAY_SETTINGS := --setting 0:0xC7E \
  --setting 1:0xE7F:1=0x5A5A5A5A,3=0x00FF00FF,4=0xC0000001,6=0x13579BDF --setting 2:0xF5F


tb-top-enable-play:
	$(call top_case,tb-top-enable-play,$(TOP_TB_SETTINGS_VECTORS) $(TOP_TB_DIR)/tb-top-enable-play \
	  --seed $(TOP_TB_SEED) --swap-frame 2 --unlisted-a 8 --unlisted-b 5 --samples $(TOP_TB_TWO_FRAMES) \
	  $(TOP_TB_PLAY_SETTINGS),enable_play.txt,+ref_ppm=24 +ref_drift=-32 +osc_ppm=-38 +osc_drift=26 \
	  +max_us=40000,$(TOP_TB_MID_TIMEOUT))

tb-top-short-frames:
	$(call top_case,tb-top-short-frames,$(TOP_TB_SETTINGS_VECTORS) $(TOP_TB_DIR)/tb-top-short-frames \
	  --seed $(TOP_TB_SEED) --swap-frame 99 --short-stream 4 --samples $(TOP_TB_ONE_FRAME),short_frames.txt,\
	  +ref_ppm=-18 +ref_drift=36 +osc_ppm=52 +osc_drift=-14 +max_us=30000,$(TOP_TB_MID_TIMEOUT))
