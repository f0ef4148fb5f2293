# Detector model build

MODEL_BUILD := build/model
MODEL_CXX := g++
MODEL_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include

MODEL_SOURCES := $(filter-out model/src/main.cpp,$(wildcard model/src/*.cpp))
MODEL_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_SOURCES))
MODEL_HEADERS := $(wildcard model/include/*.h)

.PHONY: cmodel cmodel-test cmodel-check
cmodel: $(MODEL_BUILD)/detector_model

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_BUILD)/detector_model: $(MODEL_BUILD)/obj/main.o $(MODEL_OBJECTS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) $^ -o $@

$(MODEL_BUILD)/model_tests: model/tests/model_tests.cpp $(MODEL_OBJECTS) $(MODEL_HEADERS)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) model/tests/model_tests.cpp $(MODEL_OBJECTS) -o $@

cmodel-test: $(MODEL_BUILD)/model_tests $(MODEL_BUILD)/detector_model
	$(MODEL_BUILD)/model_tests $(MODEL_BUILD)/test_work

# Compare a short sequence with the numpy implementation
cmodel-check: $(MODEL_BUILD)/detector_model
	python3 model/tests/make_scene.py $(MODEL_BUILD)/check_scene
	$(MODEL_BUILD)/detector_model --settings $(MODEL_BUILD)/check_scene/settings.txt \
		--pairs $(MODEL_BUILD)/check_scene/sequence.txt --out $(MODEL_BUILD)/check_scene/run --float
	python3 model/tests/crosscheck.py $(MODEL_BUILD)/check_scene/settings.txt \
		$(MODEL_BUILD)/check_scene/sequence.txt $(MODEL_BUILD)/check_scene/run
	python3 tools/agreement.py $(MODEL_BUILD)/check_scene/run
